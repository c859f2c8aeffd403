# Clock tree finishing after the tree builder: fanout, leaf sizes and latency

# Tree buffers are the builder's own and ours
proc tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        return 0
    }
    return [regexp {^(clkbuf|delaybuf|clksplit|clkbal|clkroot|wire)} [$inst getName]]
}

# Clock pins below a net, through the tree buffers
proc tree_sinks {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[tree_buffer $inst]} {
            lappend found {*}[tree_sinks [[$inst findITerm X] getNet]]
        } elseif {![string match clkload* [$inst getName]]} {
            lappend found $term
        }
    }
    return $found
}

proc term_pin {term} {
    return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
}

proc term_arrival {term} {
    return [get_property [term_pin $term] arrival_max_rise]
}

# Fanout. The kit's limit of 8 holds on clock nets, and the builder leaves
# some branch points with 16. A copy of the buffer takes the loads on its
# east half.
proc split_clock_fanout {} {
    set block [ord::get_db_block]
    set splits 0
    foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} {
            continue
        }
        set output [$inst findITerm X]
        set net [$output getNet]
        set loads {}
        foreach term [$net getITerms] {
            if {$term ne $output} {
                lassign [$term getAvgXY] found x y
                lappend loads [list $term $x]
            }
        }
        if {[llength $loads] <= 8} {
            continue
        }
        set loads [lsort -integer -index 1 $loads]
        incr splits
        set copy [odb::dbInst_create $block [$inst getMaster] clksplit_$splits]
        lassign [$inst getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set branch [odb::dbNet_create $block clksplit_net_$splits]
        $branch setSigType CLOCK
        [$copy findITerm X] connect $branch
        foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
            set term [lindex $load 0]
            $term disconnect
            $term connect $branch
        }
    }
    puts "clock fanout: $splits buffers split"
}

# Leaf sizes. The builder puts a size-16 buffer everywhere. A buffer that
# drives clock pins alone gets the smallest size that drives its load with
# an edge under 100 ps at slow.
proc size_clock_leaves {} {
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set resized 0
    foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set leaf 1
        foreach term [$net getITerms] {
            if {![$term isOutputSignal] && [tree_buffer [$term getInst]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            set edge [get_property [get_pins [$inst getName]/X] slew_max]
            if {$edge < 0.1} {
                break
            }
        }
        incr resized
    }
    puts "clock leaves: $resized sized"
}

# Latency balance. Each clock gate's branch, each leaf of the free registers
# and each SRAM clock pin is a group, entered at one pin. Delay cells go in
# ahead of that pin until the group's mean register arrival at slow meets
# the latest group's. The SRAMs are aimed sram_lead earlier than the
# registers, because their reads bind and their inputs have slack. A second
# pass with every leaf as a group, gated or not, trims the spread inside
# the large gated branches.
set delay_cells {
    sg13g2_dlygate4sd3_1 0.85
    sg13g2_dlygate4sd2_1 0.65
    sg13g2_dlygate4sd1_1 0.50
    sg13g2_buf_2 0.15
}

proc clock_groups {root leaves} {
    set groups {}
    set free [dict create]
    set sinks [tree_sinks [[ord::get_db_block] findNet $root]]
    if {$leaves} {
        foreach term $sinks {
            set inst [$term getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
            }
        }
    }
    foreach term $sinks {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            if {!$leaves} {
                lappend groups [list [list $term] [tree_sinks [[$inst findITerm GCLK] getNet]] 0.0]
            }
        } elseif {[[$inst getMaster] isBlock]} {
            set driver [[$term getNet] getFirstOutput]
            set entry $term
            if {$driver ne "NULL" && [string match clkbal* [[$driver getInst] getName]]
                && [llength [[$term getNet] getITerms]] == 2} {
                set entry [[$driver getInst] findITerm A]
            }
            lappend groups [list [list $entry] [list $term] $::sram_lead]
        } else {
            dict lappend free [[$term getNet] getName] $term
        }
    }

    # Free registers are grouped by the net that clocks them. A leaf that
    # clocks nothing else is entered at its buffer's input, and any other
    # set of registers first gets a buffer of its own.
    dict for {name sinks} $free {
        set net [[ord::get_db_block] findNet $name]
        set driver [$net getFirstOutput]
        set others 0
        foreach term [$net getITerms] {
            if {$term ne $driver && [lsearch -exact $sinks $term] < 0 && ![string match clkload* [[$term getInst] getName]]} {
                incr others
            }
        }
        if {$driver ne "NULL" && !$others && [tree_buffer [$driver getInst]]} {
            lappend groups [list [list [[$driver getInst] findITerm A]] $sinks 0.0]
        } else {
            lappend groups [list $sinks $sinks 0.0]
        }
    }
    return $groups
}

proc group_mean {sinks} {
    set total 0.0
    foreach term $sinks {
        set total [expr {$total + [term_arrival $term]}]
    }
    return [expr {$total / [llength $sinks]}]
}

proc balance_clock {root leaves tolerance {target ""}} {
    set inserted 0
    for {set round 0} {$round < 10} {incr round} {
        estimate_parasitics -placement
        set groups [clock_groups $root $leaves]

        # The target is set once, from the latest group before any delay
        # goes in, so that a group that overshoots cannot drag the rest
        # along in later rounds
        if {$target eq ""} {
            set target 0.0
            foreach group $groups {
                lassign $group entry sinks lead
                set late [expr {[group_mean $sinks] + $lead}]
                if {$late > $target} {
                    set target $late
                    set latest [[[lindex $entry 0] getInst] getName]
                }
            }
            puts "clock balance $root: target [format %.3f $target] ns, set by $latest"
        }

        set added 0
        foreach group $groups {
            lassign $group entry sinks lead
            set short [expr {$target - $lead - [group_mean $sinks]}]
            if {$short < $tolerance} {
                continue
            }
            set cell ""
            foreach {name delay} $::delay_cells {
                if {$delay <= $short} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} {
                set cell sg13g2_buf_2
            }

            # A heavy entry (an SRAM clock pin, or registers that share a
            # net) first gets a buffer of its own, because a delay cell
            # slows far past its nominal delay on such a load
            set first [lindex $entry 0]
            if {[llength $entry] > 1 || [[[$first getInst] getMaster] isBlock]} {
                if {$short < 0.25} {
                    continue
                }
                set cell sg13g2_buf_8
            }
            incr inserted
            incr added
            set net [$first getNet]
            lassign [$first getAvgXY] found x y
            set pins {}
            foreach term $entry {
                lappend pins [term_pin $term]
            }
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clkbal_$root -net_name clkbal_net_$root
        }
        puts "clock balance $root round $round: $added delay cells"
        if {!$added} {
            break
        }
    }
    return $target
}

# Root. The clock pin drives one buffer at the pin, and the tree hangs
# below it.
proc buffer_clock_root {port} {
    set net [[ord::get_db_block] findNet $port]
    set pin [[ord::get_db_block] findBTerm $port]
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] -location [list $x $y] \
        -buffer_name clkroot_$port -net_name clkroot_net_$port
}

# Register arrival spread of a clock at slow, for the stage log
proc report_clock_spread {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock
            && [string match sg13g2_*df* [get_name [get_lib_cells -of [$pin instance]]]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "clock spread %s: %d registers from %.3f to %.3f ns, skew %.3f ns" $clock \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
