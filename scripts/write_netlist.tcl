# Gate-level netlist of a flow database, for the scan shift simulation
source flow/common.tcl
set_thread_count 4
read_db $::env(DATABASE)
write_verilog $::env(NETLIST_OUT)
