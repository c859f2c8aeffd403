# SRAM read and input paths at the slow corner, on a routed stage's
# extracted parasitics (STAGE): for each SRAM port, the worst path from its
# outputs into a register, with both clocks expanded, and the worst path into
# its address, data and enable pins. scripts/sram_lead.py reads the text.
# (The paths are written with report_checks: reading a pin's arrival between
# find_timing_paths calls stopped this OpenROAD with a segmentation fault.)
source flow/common.tcl
source flow/incremental.tcl
open_routed $::env(STAGE)

set path_file $reports/sram_paths_$::env(STAGE).txt
sta::redirect_file_begin $path_file
foreach inst [sram_instances] {
    set name [$inst getName]
    foreach port {A B} {
        if {[get_pins -quiet $name/${port}_CLK] eq ""} {
            continue
        }
        set outputs [get_pins -quiet $name/${port}_DOUT*]
        if {[llength $outputs]} {
            puts "sram-read $name $port"
            report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 3
        }
        set inputs {}
        foreach pattern {ADDR* DIN* MEN WEN REN BM*} {
            foreach pin [get_pins -quiet $name/${port}_$pattern] {
                lappend inputs $pin
            }
        }
        puts "sram-input $name $port"
        report_checks -to $inputs -path_delay max -digits 3
    }
}
sta::redirect_file_end
