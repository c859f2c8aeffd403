# Clock trim on the routed tree, by sizing alone, on extracted parasitics.
# A resized buffer keeps its nets' parasitics, so the trim is timed as it
# will be after the touched nets are routed again.
source flow/common.tcl
source flow/incremental.tcl
source flow/clock_build.tcl
open_routed 9_droute
report_clock_spread core_clk

snapshot_routed
remove_fillers
global_route -start_incremental
trim_clock_rounds core_clk 0.025 0 {node tap branch leaf} 4
repair_clock_edges $::clock_edge_limit 0 1
deepen_early_branches core_clk 0.1 0
repair_clock_edges $::clock_edge_limit 0 1
report_clock_spread core_clk

legalize_changed
reroute_touched $reports/clock_trim_congestion.rpt
finish_route clock_trim
save_stage 9_clock
