# Setup slack at the endpoints behind the ECO's hold buffers, on the ECO's
# extracted parasitics (ROLE=eco, which lists every hold buffer's endpoint)
# and then on the base's (ROLE=base, which keeps the buffers that the base
# does not have, adds the base's slack and writes the table)
source flow/common.tcl
set role $::env(ROLE)
set eco $::env(ECO_BUILD)
set list $eco/reports/eco_hold_endpoints.txt
set ::flow_scan_free 0
if {$role eq "eco"} {
    set build $eco
}
read_db $build/9_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $build/9_final_slow.spef

# The endpoint that a hold buffer feeds, through any further buffers: a
# register or SRAM pin, or an output port
proc endpoint_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell ref_name] eq "sg13g2_antennanp"} {
            continue
        }
        if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
            return [endpoint_of [get_pins [get_full_name $cell]/X]]
        }
        return $load
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
        return [lindex $ports 0]
    }
    return ""
}

proc slack_text {slack} {
    if {[string is double -strict $slack]} {
        return [format %.3f $slack]
    }
    return $slack
}

# Setup slack at an endpoint, a pin or a port
proc endpoint_slack {name} {
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        return none
    }
    return [get_property $object slack_max]
}

if {$role eq "eco"} {
    # The first round's cells, from its instance list, tell the rounds apart
    set first [dict create]
    set rounds $eco/area/9_eco1.tsv
    if {![file exists $rounds]} {
        error "eco-hold-report: no instance list $rounds of the first round"
    }
    set handle [open $rounds]
    gets $handle
    while {[gets $handle line] >= 0} {
        dict set first [lindex [split $line "\t"] 0] 1
    }
    close $handle

    # Hold buffers as the frozen check counts them: cells named hold* by the
    # resizer, and any delay cell
    set cells [concat [get_cells -quiet hold*] [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
    set names [lsort -unique [lmap cell $cells {get_full_name $cell}]]
    set handle [open $list w]
    foreach name $names {
        set end [endpoint_of [get_pins $name/X]]
        set round [expr {[dict exists $first $name] ? 1 : 2}]
        if {$end eq ""} {
            puts $handle [list $name none none $round]
        } else {
            set end [get_full_name $end]
            puts $handle [list $name $end [endpoint_slack $end] $round]
        }
    }
    close $handle
} else {
    set handle [open $list]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    set report [open $eco/reports/eco_hold_setup.txt w]
    puts $report [format "%-28s %-60s %10s %10s %5s" buffer endpoint "setup base" "setup eco" round]
    set worse 0
    set added 0
    set by_round [dict create 1 0 2 0]
    set classes [dict create]
    foreach row $rows {
        lassign $row cell end after round

        # Hold buffers of the base itself are not the ECO's
        if {[llength [get_cells -quiet $cell]]} {
            continue
        }
        incr added
        dict incr by_round $round
        set before [endpoint_slack $end]
        puts $report [format "%-28s %-60s %10s %10s %5s" $cell $end [slack_text $before] [slack_text $after] $round]
        if {[string is double -strict $after] && $after < 0} {
            incr worse
        }

        # Endpoint kinds of the plan: north pin registers, scan data inputs,
        # SRAM inputs and the rest
        set pin [get_pins -quiet $end]
        if {$end eq "none"} {
            set class "no endpoint"
        } elseif {![llength $pin]} {
            set class "output ports"
        } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set class "SRAM inputs"
        } elseif {[get_property $pin lib_pin_name] eq "SCD"} {
            set class "scan data inputs (SCD)"
        } elseif {[string match s0_* [get_full_name $pin]]} {
            set class "input pin registers (s0_)"
        } else {
            set class "other pins"
        }
        dict lappend classes $class [list $before $after]
    }
    puts $report ""
    puts $report [format "%-28s %7s %18s %18s" kind buffers "least setup, ECO" "largest setup cost"]
    dict for {class slacks} $classes {
        set least ""
        set cost 0.0
        foreach pair $slacks {
            lassign $pair before after
            if {![string is double -strict $before] || ![string is double -strict $after]
                || [catch {expr {$before - $after}}]} {
                continue
            }
            if {$least eq "" || $after < $least} {
                set least $after
            }
            if {$before - $after > $cost} {
                set cost [expr {$before - $after}]
            }
        }
        if {$least eq ""} {
            puts $report [format "%-28s %7d %18s %18s" $class [llength $slacks] unconstrained -]
        } else {
            puts $report [format "%-28s %7d %15.3f ns %15.3f ns" $class [llength $slacks] $least $cost]
        }
    }
    puts $report "eco-hold-report: $added hold buffers added by the ECO ([dict get $by_round 1] in round 1, [dict get $by_round 2] in round 2), $worse of their endpoints with negative setup slack at slow"
    close $report
}
