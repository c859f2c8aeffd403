# Timing repair helpers shared by the stages before routing

# repair_timing can string dozens of size-1 buffers in series on a side
# branch and then fail on it: in the release 1.3 trials one chain of 44
# rebuffer cells left -0.77 ns after the clock tree. Buffers named
# rebuffer* that drive one other such buffer and nothing else, in runs of
# min_run or more, are taken out again, and the caller repairs once more.
proc remove_rebuffer_chains {min_run} {
    set block [ord::get_db_block]
    set next [dict create]
    set follows [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} {
            continue
        }
        set out [$inst findITerm X]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [$term getInst]
            }
        }
        if {[llength $loads] == 1 && ![llength [$net getBTerms]]
            && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next $name [[lindex $loads 0] getName]
            dict set follows [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    set runs 0
    dict for {name following} $next {
        if {[dict exists $follows $name]} {
            continue
        }
        set run [list $name]
        set current $name
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend run $current
        }
        if {[llength $run] >= $min_run} {
            lappend names {*}$run
            incr runs
        }
    }
    # remove_buffers with no names strips every buffer, the clock tree too
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer chains: $runs runs of $min_run or more, [llength $names] buffers removed"
    return [llength $names]
}

# Drivers of the nets whose edges are over limit at the slow corner. The
# limit is set for the report alone and then put back to the design's.
proc slow_edge_drivers {limit design_limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set_max_transition $design_limit [current_design]
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                dict set drivers [get_full_name [$pin instance]] 1
            }
        }
    }
    return [dict keys $drivers]
}

# Area recovery that keeps edges under the production limit. The recovery
# sizes drivers down without regard to the slew limit, and in the first
# release 1.4 trial it took the edges over 1.0 ns at the tree stage from 267
# to 1,043, which the production ECO then had to repair. A driver that the
# recovery sized down onto such an edge gets its old size back.
proc recover_area {limit design_limit} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set slow_before [llength [slow_edge_drivers $limit $design_limit]]
    repair_timing -recover_power 100 -verbose
    for {set round 0} {$round < 3} {incr round} {
        set restored 0
        foreach name [slow_edge_drivers $limit $design_limit] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL" || ![dict exists $before $name]} {
                continue
            }
            set old [dict get $before $name]
            if {[[$inst getMaster] getName] ne $old} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                incr restored
            }
        }
        estimate_parasitics -placement
        puts "area recovery round $round: $restored drivers restored"
        if {!$restored} {
            break
        }
    }
    set slow_after [llength [slow_edge_drivers $limit $design_limit]]
    puts "area recovery: drivers on edges over $limit ns, $slow_before before and $slow_after after"
}

# The spare flops are do-not-touch from the tree on. A repair that would
# put a buffer ahead of a group of loads that holds one of their pins stops:
# repair_design with RSZ-3006 (in the 125 MHz grade's trials on the scan
# enable net, whose loads include every spare flop's SCE pin), and
# repair_timing -hold with RSZ-3009 after RSZ-3015 (run release-1.5c of the
# grade, at global route: the scan data net from u_lane0.entry3_q[15] into
# spare_18_flop/SCD). Such a repair runs again with the spare flops free, and
# they are held again after it; a freed spare flop that the repair resized
# or moved stops the stage. In a build where the first repair goes through,
# nothing changes.
proc free_spare_flops {} {
    set spare_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend spare_flops [list $inst [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $spare_flops
}

proc hold_spare_flops {spare_flops what} {
    foreach entry $spare_flops {
        lassign $entry inst master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            error "$what changed the freed spare flop [$inst getName]"
        }
        $inst setDoNotTouch 1
    }
    puts "$what: [llength $spare_flops] spare flops freed for the repair and held again"
}

proc repair_design_held {margin} {
    if {![catch {repair_design -slew_margin $margin -cap_margin $margin} message]} {
        return
    }
    puts "repair_design stopped ($message); again with the spare flops free"
    set spare_flops [free_spare_flops]
    repair_design -slew_margin $margin -cap_margin $margin
    hold_spare_flops $spare_flops repair_design
}

# Hold repair with the spare flops held (above); the arguments are those of
# repair_timing -hold
proc repair_hold_held {args} {
    if {![catch {repair_timing -hold {*}$args} message]} {
        return
    }
    puts "repair_timing -hold stopped ($message); again with the spare flops free"
    set spare_flops [free_spare_flops]
    repair_timing -hold {*}$args
    hold_spare_flops $spare_flops "repair_timing -hold"
}
