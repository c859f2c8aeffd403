# Clock trees and timing repair against propagated clocks
source flow/common.tcl
open_stage 6_placed

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock trees
# Below the trunk every register sits behind the same stages: a clock gate
# (or a buffer in its place), a branch buffer and a leaf of at most eight
# registers. The trunk of core_clk is a quadtree from the north pin, and
# qm_clk, with one branch and its four SRAMs, takes the tree builder.
source flow/clock_build.tcl
source flow/repair.tcl
repair_clock_inverters
build_clock_branches core_clk
build_clock_branches qm_clk
detailed_placement

set trunk_levels 4
set trunk_step 550
set trunk_node_cells {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_8}
set trunk_tap_cell sg13g2_buf_8
build_clock_trunk core_clk
clock_tree_synthesis -clk_nets qm_clk \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -distance_between_buffers 400 \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
buffer_clock_root qm_clk

# Spare flops are held once the tree has taken them as sinks. Marked any
# earlier, they would stop the tree from moving their clock pins.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Trim by sizing
report_clock_spread core_clk
trim_clock_rounds core_clk 0.025 1 {node tap branch leaf} 4
repair_clock_edges 0.2 1
deepen_early_branches core_clk 0.1
repair_clock_edges 0.2 1
detailed_placement
estimate_parasitics -placement
report_clock_spread core_clk
report_clock_spread qm_clk
report_clock_cells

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
repair_design_held 10
proc repair_setup {} {
    repair_timing -setup -setup_margin $::tree_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    if {[remove_rebuffer_chains 4]} {
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $::tree_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    }
}
repair_setup

# Area recovery: cells on paths with slack are sized down. The recovery
# takes no setup margin (0.1 and 0.6 ns gave the same 2,069 cells on the
# tree stage of release 1.2), so setup is repaired again to the stage's margin after
# it. It left SRAM inputs at 1.5 ns against their 0.6 ns limit in the first
# trial, so the electrical repair runs again first. The clock tree is
# trimmed already and keeps its sizes: in trial expH the recovery took
# 1,228 um2 out of its buffers.
set clock_cells [get_cells {clkroot* clktrunk* clkg_* clkleaf* clkfree* clkdeep* clksram* clkbuf*}]
set_dont_touch $clock_cells
# the production edge limit, and the design's own of its functional constraints
recover_area 1.0 $::design_max_slew
unset_dont_touch $clock_cells
repair_design_held 10
repair_setup
repair_hold_held -hold_margin 0.05 -skip_buffer_removal -verbose
# Useful skew where a path family ends early (a build's setting, off in the base)
if {$::useful_skew_stage ne ""} {
    if {[delay_failing_leaves core_clk 0.1 $::useful_skew_stage $::useful_skew_spread]} {
        repair_hold_held -hold_margin 0.05 -skip_buffer_removal -verbose
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
global_connect

report_design_area
save_stage 7_cts

stage_reports cts
