# Clock trees and timing repair against propagated clocks
source flow/common.tcl
open_stage 6_placed

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks. Buffers every 200 um and levels balanced across the gated
# branches gave 0.3 ns less skew than 100 um on this die.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -balance_levels \
    -repair_clock_nets
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# Port budgets now follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/cts_skew.txt
report_clock_latency -digits 3 > $reports/cts_latency.txt
set handle [open $reports/cts_before_repair.txt w]
puts $handle "wns [sta::worst_slack -max -corner slow]"
puts $handle "tns [sta::total_negative_slack -max -corner slow]"
puts $handle "hold_wns [sta::worst_slack -min -corner fast]"
close $handle

# Timing repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect

report_design_area
save_stage 7_cts

stage_reports cts
