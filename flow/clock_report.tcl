# Clock insertion and skew of the final block in one mode, on sign-off's
# parasitics: each clock's register latency and skew at slow and fast, and
# each SRAM clock pin against the mean register arrival of its clock
source flow/common.tcl
set mode $::env(MODE)
set ::flow_scan_free 0
read_db $build/9_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set parasitics $::env(SIGNOFF_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# OpenSTA writes its reports straight into the file
set report $reports/clocks_$mode.txt
set scratch $reports/clocks_$mode.scratch
file delete $report
proc note {text} {
    set handle [open $::report a]
    puts $handle $text
    close $handle
}

foreach corner {slow fast} {
    note "== $mode $corner"
    sta::redirect_file_append_begin $report
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -setup -scenes $corner -digits 3
    sta::redirect_file_end
    foreach clock {core_clk qm_clk} {
        note "mean register arrival $clock [format %.3f [mean_clock_arrival $clock $corner]] ns"
    }

    # SRAM clock pins
    foreach sram [sram_instances] {
        foreach term [$sram getITerms] {
            set name [[$term getMTerm] getName]
            if {![regexp {^[AB]_CLK$} $name]} {
                continue
            }
            set pin [$sram getName]/$name

            # The capture clock of a path into the port's address
            set port [string index $name 0]
            sta::redirect_file_begin $scratch
            report_checks -to [get_pins [$sram getName]/${port}_ADDR[0]] -path_delay max -scenes $corner -format full -digits 3
            sta::redirect_file_end
            set handle [open $scratch]
            set text [read $handle]
            close $handle
            set found [regexp -all -inline {([0-9.]+)\s+[0-9.]+\s+clock network delay} $text]
            if {[llength $found] == 4} {
                note "sram $corner $pin latency [lindex $found end] ns (early)"
            } elseif {[string match "*No paths found*" $text]} {
                note "sram $corner $pin no timed path in this mode"
            } else {
                note "sram $corner $pin latency unread"
            }
        }
    }
}
file delete $scratch
