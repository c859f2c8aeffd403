# The 125 MHz grade against the 115 MHz base, as a drop-in for the same slot:
# outline, pins (name, layer, shape and place), pin order along each edge,
# SRAM places and orientations, and the supply grid

source [file join [file dirname [info script]] frozen_procs.tcl]

# A deliberately wrong copy of the grade, to show that the check can fail:
# one pin or one SRAM moved east
if {[info exists ::env(FAULT_DATABASE)]} {
    read_db [setting GRADE_DATABASE]
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    if {[info exists ::env(FAULT_PIN)]} {
        set name $::env(FAULT_PIN)
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            puts "fault: no pin $name"
            exit 1
        }
        foreach pin [$term getBPins] {
            set boxes {}
            foreach box [$pin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            foreach box [$pin getBoxes] {
                odb::dbBox_destroy $box
            }
            foreach item $boxes {
                lassign $item layer x0 y0 x1 y1
                odb::dbBox_create $pin $layer [expr {$x0 + 10 * $step}] $y0 [expr {$x1 + 10 * $step}] $y1
            }
        }
        puts "fault: pin $name moved [um [expr {10 * $step}]] um east"
    } else {
        set name [setting FAULT_SRAM]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "fault: no SRAM $name"
            exit 1
        }
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus $status
        puts "fault: $name moved [um $step] um east"
    }
    write_db $::env(FAULT_DATABASE)
    exit 0
}

# Every pin's shapes: layer and rectangle, sorted
proc pins {block} {
    set found [dict create]
    foreach term [$block getBTerms] {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        dict set found [$term getName] [lsort $shapes]
    }
    return $found
}

# Pin names along each edge of the die, in order: north and south from west
# to east, east and west from south to north
proc pin_order {block} {
    set die [$block getDieArea]
    set edges [dict create north {} south {} east {} west {}]
    foreach term [$block getBTerms] {
        set box [$term getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
            dict lappend edges north [list $cx [$term getName]]
        } elseif {[$box yMin] <= [$die yMin]} {
            dict lappend edges south [list $cx [$term getName]]
        } elseif {[$box xMax] >= [$die xMax]} {
            dict lappend edges east [list $cy [$term getName]]
        } elseif {[$box xMin] <= [$die xMin]} {
            dict lappend edges west [list $cy [$term getName]]
        } else {
            dict lappend edges inside [list 0 [$term getName]]
        }
    }
    set order [dict create]
    dict for {edge items} $edges {
        dict set order $edge [lmap item [lsort -integer -index 0 $items] {lindex $item 1}]
    }
    return $order
}

proc rectangle {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

if {[catch {
    lassign [open_pair GRADE_DATABASE dropin grade] base grade

    # Outline and core
    set die_base [rectangle [$base getDieArea]]
    set die_grade [rectangle [$grade getDieArea]]
    say "die: base $die_base, grade $die_grade (um)"
    if {$die_base ne $die_grade} {
        fail "the die differs: base $die_base, grade $die_grade"
    }
    set core_base [rectangle [$base getCoreArea]]
    set core_grade [rectangle [$grade getCoreArea]]
    if {$core_base ne $core_grade} {
        fail "the core differs: base $core_base, grade $core_grade"
    }

    # Pins
    set base_pins [pins $base]
    compare_items pin $base_pins [pins $grade] grade " (database units)"
    say "pins compared: [dict size $base_pins]"

    # Pin order
    set base_order [pin_order $base]
    set grade_order [pin_order $grade]
    dict for {edge names} $base_order {
        set other [expr {[dict exists $grade_order $edge] ? [dict get $grade_order $edge] : {}}]
        if {$names ne $other} {
            fail "the $edge pin order differs"
        }
        set where [expr {$edge eq "inside" ? "inside the die" : "on the $edge edge"}]
        say "pins $where: [llength $names], in the same order: [expr {$names eq $other ? "yes" : "no"}]"
    }

    compare_srams $base $grade grade
    compare_grid $base $grade grade
} problem]} {
    fail "the check could not run: $problem"
}

finish_check dropin
