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

# The endpoint that a hold buffer feeds, through any further buffers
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
    return ""
}

if {$role eq "eco"} {
    set handle [open $list w]
    foreach cell [get_cells -quiet hold*] {
        set end [endpoint_of [get_pins [get_full_name $cell]/X]]
        if {$end ne ""} {
            puts $handle [list [get_full_name $cell] [get_full_name $end] [get_property $end slack_max]]
        }
    }
    close $handle
} else {
    set handle [open $list]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    set report [open $eco/reports/eco_hold_setup.txt w]
    puts $report [format "%-28s %-60s %10s %10s" buffer endpoint "setup base" "setup eco"]
    set worse 0
    set added 0
    set classes [dict create]
    foreach row $rows {
        lassign $row cell end after

        # Hold buffers of the base itself are not the ECO's
        if {[llength [get_cells -quiet $cell]]} {
            continue
        }
        incr added
        set before [get_property [get_pins $end] slack_max]
        puts $report [format "%-28s %-60s %10.3f %10.3f" $cell $end $before $after]
        if {$after < 0} {
            incr worse
        }

        # Endpoint kinds of the plan: north pin registers, scan data inputs,
        # SRAM inputs and the rest
        set pin [get_pins $end]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master]} {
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
    puts $report "eco-hold-report: $added hold buffers added by the ECO, $worse of their endpoints with negative setup slack at slow"
    close $report
}
