# Clock trees and timing repair against propagated clocks
source flow/common.tcl
open_stage 6_placed

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks. The builder gives the topology, and our own steps below give
# the root buffer, the fanout limit, the leaf sizes and the latency balance.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# Root buffers at the pins, fanout and leaf sizes
source flow/clock_finish.tcl
buffer_clock_root core_clk
buffer_clock_root qm_clk
split_clock_fanout
estimate_parasitics -placement
size_clock_leaves

# Latency balance at slow. The gated branches come out of the builder up to
# 0.7 ns apart, because it balances them on its own delay estimate. The SRAM
# clock pins are aimed 0.3 ns ahead of the registers: their reads bind and
# their address paths have over 4 ns to spare.
set sram_lead 0.3
report_clock_spread core_clk
foreach clock {core_clk qm_clk} {
    set target [balance_clock $clock 0 0.05]
    balance_clock $clock 1 0.08 $target
}
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_spread core_clk
report_clock_spread qm_clk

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
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect

report_design_area
save_stage 7_cts

stage_reports cts
