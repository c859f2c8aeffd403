# Second latency balance of core_clk on the routed tree's extracted
# parasitics, and incremental routing of the clock nets that it touches
source flow/common.tcl
source flow/incremental.tcl
source flow/clock_finish.tcl

# Second balance on the routed tree. The first one sees placed parasitics
# only, and the routed clock nets (detours round the bank channels, via
# resistance) spread the leaves by another 0.2 ns. Here each leaf buffer of
# the registers gets a chain ahead of it, on the extracted parasitics, so that
# its registers' mid-point meets a common centre.
proc group_range {sinks} {
    set arrivals {}
    foreach term $sinks {
        lappend arrivals [term_arrival $term]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc report_clock_groups {path root} {
    set handle [open $path w]
    foreach group [clock_groups $root 1] {
        lassign $group entry sinks lead
        lassign [group_range $sinks] early late
        set first [lindex $entry 0]
        puts $handle [format "%-60s %4d %4d %.3f %.3f %.3f %.1f" \
            [[$first getInst] getName]/[[$first getMTerm] getName] [llength $entry] [llength $sinks] \
            $early $late [expr {($early + $late) / 2}] $lead]
    }
    close $handle
}

# Delay of each balance cell kind at slow, the median over the tree
set chain_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set head_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}

proc measured_cell_delays {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbal* [$inst getName]]} {
            set delay [expr {[term_arrival [$inst findITerm X]] - [term_arrival [$inst findITerm A]]}]
            dict lappend found [[$inst getMaster] getName] $delay
        }
    }
    set delays {}
    foreach master [lreverse $::chain_cells] {
        if {[dict exists $found $master]} {
            set list [lsort -real [dict get $found $master]]
            set median [lindex $list [expr {[llength $list] / 2}]]
            puts [format "clock rebalance: %s %.3f ns, median of %d" $master $median [llength $list]]
            lappend delays $master $median
        }
    }
    return $delays
}

# Cells whose delays add up closest to the shortfall, largest first
proc delay_chain {short delays} {
    set half [expr {[lindex $delays end] / 2}]
    set chain {}
    set left $short
    foreach {master delay} $delays {
        while {$delay < $left + $half && [llength $chain] < 5} {
            lappend chain $master
            set left [expr {$left - $delay}]
        }
    }
    return $chain
}

proc chain_delay {chain delays} {
    set total 0.0
    foreach master $chain {
        set total [expr {$total + [dict get $delays $master]}]
    }
    return $total
}

# The centre is the one that gives the least register spread once the
# chains are in, tried at every leaf's mid-point in the upper half. Leaves
# later than it, and registers not behind a leaf buffer, stay where they are,
# because a delay can only be added.
proc rebalance_centre {leaves tolerance head delays} {
    set mids [lsort -real -unique [lmap leaf $leaves {lindex $leaf 2}]]
    set best ""
    foreach centre [lrange $mids [expr {[llength $mids] / 2}] end] {
        set low 1e9
        set high -1e9
        set cells 0
        foreach leaf $leaves {
            lassign $leaf early late mid movable
            set shift 0.0
            set short [expr {$centre - $mid}]
            if {$movable && $short >= $tolerance} {
                set chain [delay_chain [expr {$short - $head}] $delays]
                set shift [expr {$head + [chain_delay $chain $delays]}]
                incr cells [expr {[llength $chain] + 1}]
            }
            set low [expr {min($low, $early + $shift)}]
            set high [expr {max($high, $late + $shift)}]
        }
        set spread [expr {$high - $low}]
        if {$best eq "" || $spread < [lindex $best 1] - 0.005
            || ($spread < [lindex $best 1] + 0.005 && $cells < [lindex $best 2])} {
            set best [list $centre $spread $cells]
        }
    }
    puts [format "clock rebalance: centre %.3f ns, predicted register spread %.3f ns with %d cells" {*}$best]
    return [lindex $best 0]
}

# Shift of a leaf's registers from the chain ahead of its buffer, from local
# arrivals only: the new nets have no extracted parasitics yet, so the arrival
# at the chain's head is not trusted, only the delay from there on.
proc leaf_shift {leaf} {
    lassign $leaf buffer before short chain
    set head [lindex $chain 0]
    set after [expr {[term_arrival [$buffer findITerm X]] - [term_arrival [$head findITerm A]]}]
    return [expr {$after - $before}]
}

# The chain's head has the leaf buffer's own size (a size-1 buffer ahead of
# a delay cell), so that the net ahead of it keeps its load and the other
# leaves on it do not move. Each round then steps one cell of a chain to the
# next delay up or down, and every chain ends at its best round.
proc rebalance_routed {root tolerance delays} {
    set head_delay 0.1
    set groups [clock_groups $root 1]
    set leaves {}
    set plans {}
    set sram_buffers [dict create]
    foreach group $groups {
        lassign $group entry sinks lead
        set inst [[lindex $entry 0] getInst]
        set movable [expr {[llength $entry] == 1 && [tree_buffer $inst]}]

        # An SRAM is aimed sram_lead ahead of the centre, through the tree
        # buffer that drives it and its twin alone, and counts in no spread
        if {$lead != 0.0} {
            set net [[lindex $sinks 0] getNet]
            set driver [$net getFirstOutput]
            set alone 1
            foreach term [$net getITerms] {
                if {$term ne $driver && ![[[$term getInst] getMaster] isBlock]} {
                    set alone 0
                }
            }
            if {$driver ne "NULL" && $alone && [tree_buffer [$driver getInst]]
                && ![dict exists $sram_buffers [$driver getInst]]} {
                dict set sram_buffers [$driver getInst] 1
                lassign [group_range $sinks] early late
                lappend plans [list [$driver getInst] [expr {($early + $late) / 2 + $lead}]]
            }
            continue
        }

        # Antenna diodes on the clock nets are no registers
        set registers {}
        foreach term $sinks {
            if {[string match sg13g2_*df* [[[$term getInst] getMaster] getName]]} {
                lappend registers $term
            }
        }
        if {![llength $registers]} {
            continue
        }
        lassign [group_range $registers] early late
        lappend leaves [list $early $late [expr {($early + $late) / 2}] $movable]
        if {$movable} {
            lappend plans [list $inst [expr {($early + $late) / 2}]]
        }
    }
    set centre [rebalance_centre $leaves $tolerance $head_delay $delays]

    # The heads' delays are learnt on the way, from the leaves that take a
    # head alone
    set moved {}
    set heads [dict create]
    foreach plan $plans {
        lassign $plan buffer mid
        set head [[$buffer getMaster] getName]
        if {![string match sg13g2_buf_* $head]} {
            set head sg13g2_buf_1
        }
        set delay $head_delay
        if {[dict exists $heads $head]} {
            set seen [lsort -real [dict get $heads $head]]
            set delay [lindex $seen [expr {[llength $seen] / 2}]]
        }
        set short [expr {$centre - $mid}]
        if {$short < max($tolerance, $delay / 2)} {
            continue
        }
        set before [expr {[term_arrival [$buffer findITerm X]] - [term_arrival [$buffer findITerm A]]}]
        set masters [list $head {*}[delay_chain [expr {$short - $delay}] $delays]]
        lassign [[$buffer findITerm A] getAvgXY] found x y
        set load [$buffer findITerm A]
        set chain {}
        foreach master [lreverse $masters] {
            insert_buffer -buffer_cell $master -net [get_nets [[$load getNet] getName]] -load_pins [term_pin $load] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clkbal_$root -net_name clkbal_net_$root
            set cell [[[$load getNet] getFirstOutput] getInst]
            set chain [linsert $chain 0 $cell]
            set load [$cell findITerm A]
        }
        set leaf [list $buffer $before $short $chain]
        if {[llength $chain] == 1} {
            dict lappend heads $head [leaf_shift $leaf]
        }
        lappend moved $leaf
    }
    dict for {head seen} $heads {
        set seen [lsort -real $seen]
        puts [format "clock rebalance: head %s %.3f ns, median of %d" $head [lindex $seen [expr {[llength $seen] / 2}]] [llength $seen]]
    }
    puts "clock rebalance $root: [llength $moved] leaves given a chain"

    set best [dict create]
    for {set round 0} {$round < 5} {incr round} {
        set stepped 0
        set worst 0.0
        foreach leaf $moved {
            lassign $leaf buffer before short chain
            set error [expr {[leaf_shift $leaf] - $short}]
            set worst [expr {max($worst, abs($error))}]
            set masters [lmap cell $chain {[$cell getMaster] getName}]
            if {![dict exists $best $buffer] || abs($error) < [lindex [dict get $best $buffer] 0]} {
                dict set best $buffer [list [expr {abs($error)}] $masters]
            }
            if {abs($error) <= 0.02} {
                continue
            }

            # A small error moves the head one size from the leaf's own, and
            # a large one steps a delay cell (the largest down when late, the
            # smallest up when early), each where the other cannot
            set steps {}
            set head [lindex $chain 0]
            set rank [lsearch $::head_cells [[$head getMaster] getName]]
            set home [lsearch $::head_cells [[$buffer getMaster] getName]]
            if {$home < 0} {
                set home [lsearch $::head_cells sg13g2_buf_1]
            }
            incr rank [expr {$error > 0 ? -1 : 1}]
            if {$rank >= 0 && $rank < [llength $::head_cells] && abs($rank - $home) <= 1} {
                lappend steps [list $head [lindex $::head_cells $rank]]
            }
            set order [lsort -integer -indices [lmap master [lrange $masters 1 end] {lsearch $::chain_cells $master}]]
            if {$error > 0} {
                set order [lreverse $order]
            }
            foreach index $order {
                set cell [lindex $chain [expr {$index + 1}]]
                set rank [lsearch $::chain_cells [[$cell getMaster] getName]]
                incr rank [expr {$error > 0 ? -1 : 1}]
                if {$rank >= 0 && $rank < [llength $::chain_cells]} {
                    set cell_step [list $cell [lindex $::chain_cells $rank]]
                    if {abs($error) < 0.05} {
                        lappend steps $cell_step
                    } else {
                        set steps [linsert $steps 0 $cell_step]
                    }
                    break
                }
            }
            if {[llength $steps]} {
                lassign [lindex $steps 0] cell master
                $cell swapMaster [[ord::get_db] findMaster $master]
                incr stepped
            }
        }
        puts [format "clock rebalance round %d: worst error %.3f ns, %d cells stepped" $round $worst $stepped]
        if {!$stepped} {
            break
        }
    }

    # Each chain as in its best round
    set errors {}
    foreach leaf $moved {
        lassign $leaf buffer before short chain
        lassign [dict get $best $buffer] error masters
        foreach cell $chain master $masters {
            if {[[$cell getMaster] getName] ne $master} {
                $cell swapMaster [[ord::get_db] findMaster $master]
            }
        }
        lappend errors [expr {[leaf_shift $leaf] - $short}]
    }
    set errors [lsort -real $errors]
    puts [format "clock rebalance $root: chain error %.3f to %.3f ns" [lindex $errors 0] [lindex $errors end]]
}

open_stage 9_droute 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

foreach corner $corners {
    read_spef -corner $corner $build/9_droute_$corner.spef
}
set sram_lead 0.3
report_clock_spread core_clk
report_clock_groups $reports/clock_rebalance_before.txt core_clk

# A leaf stays as it is when it lies within half a head's delay (at least
# 40 ps) of the centre
set delays [measured_cell_delays]
snapshot_routed
remove_fillers
global_route -start_incremental
rebalance_routed core_clk 0.04 $delays
report_clock_spread core_clk
report_clock_groups $reports/clock_rebalance_after.txt core_clk

legalize_changed
reroute_touched $reports/clock_rebalance_congestion.rpt
finish_route clock_rebalance
save_stage 9_clock
