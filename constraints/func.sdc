# Sorong-PCL functional mode

# Clocks
# The 125 MHz grade sets core_clk_period before it reads this file. The
# variable is cleared once used, so that a later read in the same session
# takes 115 MHz again unless it is set anew.
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 8.695
}
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
unset ::core_clk_period
create_clock -name qm_clk -period 10.0 [get_ports qm_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan held off. The flow sets flow_scan_free to leave both pins free, so that
# shift paths get hold repair from this one SDC.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Electrical
set clock_ports [get_ports {core_clk qm_clk}]
set reset_ports [get_ports {core_rst_n qm_rst_n}]
# The hand-off timing views are written without drivers, because the
# characterizer would add the driver's delay to every input arc
if {![info exists ::flow_views] || !$::flow_views} {
    set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
}
set_load 0.015 [all_outputs]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# Deframer and buffer manager side, against core_clk
set core_inputs [get_ports {in_* scan_in*}]
set test_inputs [get_ports {scan_en test_mode}]
set core_outputs [get_ports {out_* desc0_* desc1_* scan_out*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 3.9 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs

# With scan free in the flow, the test pins are static through a capture,
# so the flow leaves them untimed rather than fit them into a 115 MHz cycle
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_input_delay {*}$core_edge -max 3.9 $test_inputs
    set_input_delay {*}$core_edge -min 0.0 $test_inputs
}
set_output_delay {*}$core_edge -max 4.35 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Congestion update bus, against qm_clk
set qm_inputs [get_ports {qm_cong_valid qm_cong_queue* qm_cong_set}]
set qm_outputs [get_ports qm_cong_ready]
set qm_edge [at_mean_arrival qm_clk]
set_input_delay {*}$qm_edge -max 4.0 $qm_inputs
set_input_delay {*}$qm_edge -min 0.0 $qm_inputs
set_output_delay {*}$qm_edge -max 4.0 $qm_outputs
set_output_delay {*}$qm_edge -min 0.0 $qm_outputs

# Resets are asserted asynchronously and reach only their synchronizers, so
# their paths get a bound instead of a budget, and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Bitmap-ready flag from qm_clk into its core_clk synchronizer. It is the only
# logic crossing between the two clocks, so it is bounded here and the clocks
# are not declared asynchronous as a whole.
set ready_flag [get_cells u_cong.ready_q*]
set ready_sync [get_pins u_ready_sync.meta_q*/D]
set_max_delay 8.0 -ignore_clock_latency -from $ready_flag -to $ready_sync
set_false_path -hold -from $ready_flag -to $ready_sync

# Lockup latches join the two clocks on the scan path alone, which function
# leaves unselected. The scan flops' setup check on SCD has no condition, so
# these paths are bounded like the crossing above. The latches exist once the
# chains are stitched after global placement.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay 8.0 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
