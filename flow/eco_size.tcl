# ECO size on the final parasitics: hold endpoints within 20 ps at the fast
# corner and pins over the ECO's 1.0 ns transition limit at the slow one
source flow/common.tcl
set ::flow_scan_free 0
open_stage 9_final 1
foreach corner $corners {
    read_spef -corner $corner $build/9_final_$corner.spef
}

with_output_to_variable hold_report {
    report_checks -path_delay min -corner fast -slack_max 0.02 -group_path_count 100000 -endpoint_path_count 1 -format end
}
set hold_critical [regexp -all -line {^\S+\s+\S+\s+\S+\s+\S+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $hold_report]

set_max_transition 1.0 [current_design]
with_output_to_variable slew_report {
    report_check_types -max_slew -violators
}
set slow_pins [regexp -all -line {\(VIOLATED\)} $slew_report]

set handle [open $reports/eco_size.txt w]
puts $handle "hold_endpoints_under_20ps $hold_critical"
puts $handle "pins_over_1ns_transition $slow_pins"
close $handle
puts $hold_report
