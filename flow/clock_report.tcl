# Clock arrival at the registers and SRAMs of the final block, one mode and
# one corner a session, on the final stage's parasitics
source flow/common.tcl
set mode $::env(MODE)
set corner [lindex $corners 0]
set ::flow_scan_free 0
read_db $build/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/9_final_$corner.spef

set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)

set report [open $reports/clocks_${mode}_$corner.txt w]
set failed 0
foreach clock {core_clk qm_clk} {
    set arrivals {}
    set srams {}
    foreach pin [get_pins -hierarchical */*CLK] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_name [get_lib_cells -of [$pin instance]]]
        if {[string match RM_IHPSG13_* $cell]} {
            lappend srams [list [get_full_name $pin] $arrival]
        } elseif {[string match sg13g2_*df* $cell]} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts $report [format "register %s %s %s: %d flops, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $clock $mode $corner $count [lindex $arrivals 0] [lindex $arrivals end] $mean $spread]
    foreach sram $srams {
        lassign $sram name arrival
        puts $report [format "sram %s %s %s: %.3f ns, %+.3f ns from the register mean" $mode $corner $name $arrival [expr {$arrival - $mean}]]
    }
    if {$clock ne "core_clk"} {
        continue
    }
    if {$spread > $skew_limit} {
        puts $report [format "clock-report: FAIL, core_clk register skew %.3f ns at %s in %s, over %.2f ns" $spread $corner $mode $skew_limit]
        set failed 1
    }
    if {$corner eq "slow" && $mean > $insertion_limit} {
        puts $report [format "clock-report: FAIL, core_clk mean register insertion delay %.3f ns at slow in %s, over %.2f ns" $mean $mode $insertion_limit]
        set failed 1
    }
}
close $report

sta::redirect_file_append_begin $reports/clocks_${mode}_$corner.txt
report_clock_skew -setup -digits 3
report_clock_latency -digits 3
sta::redirect_file_end
exit $failed
