# Clock network of a final database, traced from the clock ports
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

# A copy that breaks every rule, to see the check fail: a delay cell and a
# size-2 buffer ahead of nine register clock pins and one data pin. The new
# names are not tree names, so only the trace can find them. Spare flops are
# do-not-touch and keep their pins.
if {[info exists ::env(CLOCK_FAULT_DATABASE)]} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend registers $inst
        }
        if {[llength $registers] == 9} {
            break
        }
    }
    set net [[[lindex $registers 0] findITerm CLK] getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] fault_delay]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] fault_buffer]
    set delay_net [odb::dbNet_create $block fault_delay_net]
    set buffer_net [odb::dbNet_create $block fault_buffer_net]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delay_net
    [$buffer findITerm A] connect $delay_net
    [$buffer findITerm X] connect $buffer_net
    foreach pin [concat [lmap inst $registers {$inst findITerm CLK}] [[lindex $registers end] findITerm D]] {
        $pin disconnect
        $pin connect $buffer_net
    }
    write_db $::env(CLOCK_FAULT_DATABASE)
    puts "fault: fault_delay and fault_buffer on [$net getName]"
    exit 0
}

set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set cell_limit $::env(CLOCK_CELL_LIMIT)
set fanout_limit 8

# Trace
set cells [dict create]
set gates [dict create]
set sinks [dict create]
set strays {}
set fanouts {}
foreach clock {core_clk qm_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "clock-cells: FAIL, no port $clock"
        exit 1
    }
    set nets [list [$port getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set loads 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$master eq "sg13g2_antennanp"} {
                continue
            }
            incr loads
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                dict set cells $name [list $master $clock]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {$master eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
                dict set gates $name [list $master $clock]
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
                dict incr sinks "$clock flops"
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "GATE_N"} {
                dict incr sinks "$clock latches"
            } elseif {[[$inst getMaster] isBlock] && [string match *_CLK $pin]} {
                dict incr sinks "$clock SRAM pins"
            } else {
                lappend strays "$clock reaches $name/$pin ($master) on [$net getName]"
            }
        }
        lappend fanouts [list $loads [$net getName]]
    }
}

# Counts and rules
set counts [dict create]
set small {}
set delays {}
dict for {name info} $cells {
    set master [lindex $info 0]
    dict incr counts $master
    if {[string match sg13g2_dlygate* $master]} {
        lappend delays $name
    } elseif {[regexp {_(1|2)$} $master]} {
        lappend small $name
    }
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]
set over 0
foreach entry $fanouts {
    if {[lindex $entry 0] > $fanout_limit} {
        incr over
    }
}

set report [open $reports/clock_cells.txt w]
foreach master [lsort [dict keys $counts]] {
    puts $report [format "clock cells %-22s %5d" $master [dict get $counts $master]]
}
puts $report [format "clock cells %-22s %5d" total [dict size $cells]]
puts $report [format "clock gates %-22s %5d" sg13g2_slgcp_1 [dict size $gates]]
dict for {key count} $sinks {
    puts $report "clock sinks $key $count"
}
puts $report [format "clock nets %d, largest fanout %d on %s" [llength $fanouts] {*}[lindex $fanouts 0]]

set failed 0
if {[dict size $cells] > $cell_limit} {
    puts $report [format "clock-cells: FAIL, %d buffers, inverters and delay cells on the clock nets, over %d" [dict size $cells] $cell_limit]
    set failed 1
}
if {[llength $delays]} {
    puts $report "clock-cells: FAIL, [llength $delays] delay cells on the clock nets"
    set failed 1
}
if {[llength $small]} {
    puts $report "clock-cells: FAIL, [llength $small] size-1 or size-2 buffers and inverters on the clock nets"
    set failed 1
}
if {$over} {
    puts $report "clock-cells: FAIL, $over clock nets over fanout $fanout_limit"
    set failed 1
}
if {[llength $strays]} {
    puts $report "clock-cells: FAIL, [llength $strays] clock loads that are not clock cells or sinks"
    set failed 1
}

# Offenders by name, after the summary
foreach name [concat $delays $small] {
    puts $report "cell $name [lindex [dict get $cells $name] 0]"
}
foreach entry $fanouts {
    if {[lindex $entry 0] > $fanout_limit} {
        puts $report "fanout [lindex $entry 0] [lindex $entry 1]"
    }
}
foreach stray $strays {
    puts $report "load $stray"
}
close $report

# Cell list for the power report
set list [open $reports/clock_cells.tsv w]
puts $list "instance\tmaster\tclock\tkind"
dict for {name info} $cells {
    puts $list "$name\t[join $info \t]\tcell"
}
dict for {name info} $gates {
    puts $list "$name\t[join $info \t]\tgate"
}
close $list
exit $failed
