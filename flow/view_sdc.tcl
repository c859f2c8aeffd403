# Written constraints of one mode for the hand-off, with the port budgets'
# reference pins resolved on the final slow parasitics
source flow/common.tcl
set ::flow_scan_free 0
set ::flow_views 1
read_db $build/9_final.odb
set ::clock_tree_built 1
read_spef -corner slow $build/9_final_slow.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
file mkdir $build/views
write_sdc -no_timestamp $build/views/sorong_pcl_$::env(MODE).sdc
