# Final database, DEF and netlist, then extracted timing at both corners
source flow/common.tcl
set ::flow_scan_free 0
open_stage 9_size 1

global_connect
save_stage 9_final
write_def $build/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/9_final.v

# The database and DEF are written first, because extraction drops the
# router's patches
extract_corners $build/9_final
stage_reports final
report_clock_skew -digits 3 > $reports/final_skew.txt
report_design_area
