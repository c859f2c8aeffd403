# Final database, DEF and netlist, then extracted timing at both corners
source flow/common.tcl
set ::flow_scan_free 0
open_stage 9_droute 1

global_connect
save_stage 9_final
write_def $build/9_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/9_final.v

# The database and DEF are written first, because extraction drops the
# router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef
stage_reports final
report_clock_skew -digits 3 > $reports/final_skew.txt
report_design_area

# ECO size: hold endpoints within 20 ps at the fast corner, and pins over the
# ECO's 1.0 ns transition limit at the slow one
with_output_to_variable hold_report {
    report_checks -path_delay min -corner fast -slack_max 0.02 -group_path_count 100000 -endpoint_path_count 1 -format end
}
set hold_critical [regexp -all -line {^\S+\s+\S+\s+\S+\s+\S+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $hold_report]
set_max_transition 1.0 [current_design]
with_output_to_variable slew_report {
    report_check_types -max_slew -violators
}
set slow_pins [regexp -all -line {\(VIOLATED\)} $slew_report]
set handle [open $reports/final_eco_size.txt w]
puts $handle "hold_endpoints_under_20ps $hold_critical"
puts $handle "pins_over_1ns_transition $slow_pins"
close $handle
puts $slew_report
