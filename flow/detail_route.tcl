# Filler cells, detailed routing and antenna rounds
source flow/common.tcl
open_stage 8_groute 1

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fillers go in before the router, so it sees their rails. Decap cells are
# left out because they break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
set route_args [list \
    -or_seed 1 -verbose 1 -output_drc $reports/route_drc.rpt]
detailed_route {*}$route_args

# Antenna rounds on the routed wires
set rounds 0
while {[check_antennas -report_file $reports/route_antennas_$rounds.txt] && $rounds < 3} {
    incr rounds
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.txt

save_stage 9_droute
