# Sorong-PCL scan shift

# Clocks. The tester drives both at 25 MHz in phase, so paths between them are
# timed as synchronous and the lockup latches are checked.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name qm_clk -period 40.0 [get_ports qm_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports {core_rst_n qm_rst_n}]

# Electrical
# The hand-off timing views are written without drivers, because the
# characterizer would add the driver's delay to every input arc
if {![info exists ::flow_views] || !$::flow_views} {
    set_driving_cell -lib_cell sg13g2_buf_2 [all_inputs]
}
set_load 0.015 [all_outputs]
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# Tester budgets, 30% of the period at each end. scan_en is timed with the
# data pins, so that its tree settles at every scan flop, clock gate and SRAM
# enable between the last shift edge and the capture edge.
set core_inputs [get_ports {in_* scan_in* scan_en}]
set core_outputs [get_ports {out_* desc0_* desc1_* scan_out*}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 12.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 12.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

set qm_inputs [get_ports {qm_cong_valid qm_cong_queue* qm_cong_set}]
set qm_outputs [get_ports qm_cong_ready]
set qm_edge [at_mean_arrival qm_clk]
set_input_delay {*}$qm_edge -max 12.0 $qm_inputs
set_input_delay {*}$qm_edge -min 0.0 $qm_inputs
set_output_delay {*}$qm_edge -max 12.0 $qm_outputs
set_output_delay {*}$qm_edge -min 0.0 $qm_outputs

# Bitmap-ready flag (qm_clk) into its core_clk synchronizer. The hold check
# that the in-phase tester clocks give this crossing is removed, and its setup
# keeps the bound. This holds under the block's test protocol
# (doc/integration.rst, "Scan and test"):
# - in shift, scan_en is 1, so the synchronizer's scan flop takes its scan
#   input and its data pin is not selected;
# - in capture (scan_en 0), the tester pulses core_clk and qm_clk in separate
#   capture cycles, never both in one, as is usual for asynchronous domains.
#   A qm_clk capture edge then moves the flag while the synchronizer does not
#   clock, and a core_clk capture edge samples a flag that has been still
#   since the last shift edge, a whole tester period before.
# A capture cycle that pulses both clocks together would race on this hold
# check between the two separately built clock trees, and is not part of the
# protocol.
set ready_flag [get_cells u_cong.ready_q*]
set ready_sync [get_pins u_ready_sync.meta_q*/D]
set_false_path -hold -from $ready_flag -to $ready_sync
