# Filler cells, detailed routing and antenna rounds
source flow/common.tcl
source flow/incremental.tcl
open_stage 8_groute 1

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fillers go in before the router, so it sees their rails. Decap cells are
# left out because they break Metal1 spacing on this kit.
finish_route route

save_stage 9_droute
