# Shared by the checks that hold a database against an earlier one
# (scripts/check_frozen.tcl, scripts/check_dropin.tcl): settings, units,
# reading a database, SRAM places, supply grid shapes, and the failure list

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc um {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}

set failures {}
set lines {}

proc fail {message} {
    lappend ::failures $message
}

proc say {text} {
    lappend ::lines $text
}

proc open_block {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no design"
    }
    return [$chip getBlock]
}

# SRAMs: master, origin, orientation, placement status
proc srams {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            lassign [$inst getLocation] x y
            dict set found [$inst getName] \
                "[$master getName] ([um $x], [um $y]) [$inst getOrient] [$inst getPlacementStatus]"
        }
    }
    return $found
}

# Special wiring of the supply nets, one sorted list of shapes for each net
# and layer. Vias go under their own name.
proc grid_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set rectangle "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer vias
                    set shape "[$via getName] $rectangle"
                } else {
                    set layer [[$box getTechLayer] getName]
                    set shape "[$box getWireShapeType] $rectangle"
                }
                dict lappend shapes "[$net getName] $layer" $shape
            }
        }
    }
    dict for {key list} $shapes {
        dict set shapes $key [lsort $list]
    }
    return $shapes
}

# Named items of a later database against the earlier one's: each item
# missing, changed (moved) or new is a failure
proc compare_items {kind base_items later_items label {units ""}} {
    if {[dict size $base_items] == 0} {
        fail "no $kind in the base"
    }
    dict for {name place} $base_items {
        if {![dict exists $later_items $name]} {
            fail "$kind $name is missing from the $label"
        } elseif {[dict get $later_items $name] ne $place} {
            fail "$kind $name moved: base $place, $label [dict get $later_items $name]$units"
        }
    }
    foreach name [dict keys $later_items] {
        if {![dict exists $base_items $name]} {
            fail "$kind $name is new in the $label"
        }
    }
}

# SRAM places of a later database against the earlier one's
proc compare_srams {base later label} {
    set base_srams [srams $base]
    compare_items SRAM $base_srams [srams $later] $label
    say "SRAMs compared: [dict size $base_srams]"
}

# The base and the later database named by a setting, and the report
proc open_pair {later_setting check label} {
    set ::report [open [setting REPORT] w]
    set base_path [setting BASE_DATABASE]
    set later_path [setting $later_setting]
    set base [open_block $base_path]
    set later [open_block $later_path]
    say "$check: base $base_path, $label $later_path"
    return [list $base $later]
}

# Supply grid shapes of a later database against the earlier one's, by net and layer
proc compare_grid {base later label} {
    set base_grid [grid_shapes $base]
    set later_grid [grid_shapes $later]
    foreach layer {Metal1 Metal5 TopMetal1} {
        if {[llength [dict filter $base_grid key "* $layer"]] == 0} {
            fail "the base has no supply shapes on $layer"
        }
    }
    say ""
    say [format "%-20s %10s %10s %10s" "grid shapes" base $label differ]
    foreach key [lsort -unique [concat [dict keys $base_grid] [dict keys $later_grid]]] {
        set old [expr {[dict exists $base_grid $key] ? [dict get $base_grid $key] : {}}]
        set new [expr {[dict exists $later_grid $key] ? [dict get $later_grid $key] : {}}]
        set gone {}
        set fresh {}
        if {$old ne $new} {
            foreach shape $old {
                set left($shape) 1
            }
            foreach shape $new {
                if {[info exists left($shape)]} {
                    unset left($shape)
                } else {
                    lappend fresh $shape
                }
            }
            set gone [array names left]
            array unset left
            set example [lindex [concat $gone $fresh] 0]
            fail "grid $key differs: [llength $gone] of the base's shapes gone, [llength $fresh] new (first, in database units: $example)"
        }
        say [format "%-20s %10d %10d %10d" $key [llength $old] [llength $new] [expr {[llength $gone] + [llength $fresh]}]]
    }
}

# The failures, the verdict line and the report; exits 1 on any failure
proc finish_check {name} {
    global failures lines report
    say ""
    foreach message $failures {
        say "FAIL: $message"
    }
    set problems [llength $failures]
    if {$problems} {
        say "$name: FAIL, $problems [expr {$problems == 1 ? "problem" : "problems"}]"
    } else {
        say "$name: passed"
    }
    foreach text $lines {
        puts $text
        if {[info exists report]} {
            puts $report $text
        }
    }
    if {[info exists report]} {
        close $report
    }
    exit [expr {[llength $failures] > 0}]
}
