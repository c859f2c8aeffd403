# Global placement, then the scan chains by location
source flow/common.tcl
open_stage 4_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -density 0.6 -timing_driven

source flow/scan_chains.tcl

estimate_parasitics -placement

# Cells added since the grid join the supplies
global_connect

report_design_area
save_stage 5_global
