# ECO against its base: SRAM placement, supply grid and the ECO's size

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc um {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}

# A deliberately wrong copy of the ECO, to show that the check can fail
if {[info exists ::env(FAULT_DATABASE)]} {
    read_db [setting ECO_DATABASE]
    set block [ord::get_db_block]
    set name [setting FAULT_SRAM]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "fault: no SRAM $name"
        exit 1
    }
    set site [[lindex [$block getRows] 0] getSite]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    $inst setPlacementStatus $status
    write_db $::env(FAULT_DATABASE)
    puts "fault: $name moved [um [$site getWidth]] um east"
    exit 0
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

# Standard cells without fill and decap
proc standard_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
            continue
        }
        set area [expr {1e-6 * [$master getWidth] * [$master getHeight]}]
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $area $type]
    }
    return $cells
}

if {[catch {
    set report [open [setting REPORT] w]
    set base_path [setting BASE_DATABASE]
    set eco_path [setting ECO_DATABASE]
    set base [open_block $base_path]
    set eco [open_block $eco_path]
    say "eco-frozen: base $base_path, ECO $eco_path"

    # SRAM placement
    set base_srams [srams $base]
    set eco_srams [srams $eco]
    if {[dict size $base_srams] == 0} {
        fail "no SRAM in the base"
    }
    dict for {name place} $base_srams {
        if {![dict exists $eco_srams $name]} {
            fail "SRAM $name is missing from the ECO"
        } elseif {[dict get $eco_srams $name] ne $place} {
            fail "SRAM $name moved: base $place, ECO [dict get $eco_srams $name]"
        }
    }
    foreach name [dict keys $eco_srams] {
        if {![dict exists $base_srams $name]} {
            fail "SRAM $name is new in the ECO"
        }
    }
    say "SRAMs compared: [dict size $base_srams]"

    # Supply grid
    set base_grid [grid_shapes $base]
    set eco_grid [grid_shapes $eco]
    foreach layer {Metal1 Metal5 TopMetal1} {
        if {[llength [dict filter $base_grid key "* $layer"]] == 0} {
            fail "the base has no supply shapes on $layer"
        }
    }
    say ""
    say [format "%-20s %10s %10s %10s" "grid shapes" base ECO differ]
    foreach key [lsort -unique [concat [dict keys $base_grid] [dict keys $eco_grid]]] {
        set old [expr {[dict exists $base_grid $key] ? [dict get $base_grid $key] : {}}]
        set new [expr {[dict exists $eco_grid $key] ? [dict get $eco_grid $key] : {}}]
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

    # ECO size, each touched cell once
    set before [standard_cells $base]
    set after [standard_cells $eco]
    set added 0
    set diodes 0
    set removed 0
    set resized 0
    set moved 0
    set touched 0
    set hold_buffers 0
    set hold_area 0.0
    set cell_area 0.0
    dict for {name cell} $after {
        lassign $cell master location orient area type
        set cell_area [expr {$cell_area + $area}]
        if {![dict exists $before $name]} {
            incr added
            incr touched
            if {$type eq "CORE_ANTENNACELL"} {
                incr diodes
            }
            # the resizer names its hold buffers hold*
            if {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
                incr hold_buffers
                set hold_area [expr {$hold_area + $area}]
            }
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient
        set change 0
        if {$master ne $old_master} {
            incr resized
            set change 1
        }
        if {$location ne $old_location || $orient ne $old_orient} {
            incr moved
            set change 1
        }
        incr touched $change
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            incr removed
            incr touched
        }
    }
    set base_count [dict size $before]
    if {$base_count == 0 || $cell_area == 0.0} {
        error "no standard cells in the base or the ECO"
    }
    set touched_pct [expr {100.0 * $touched / $base_count}]
    set hold_pct [expr {100.0 * $hold_area / $cell_area}]

    say ""
    say [format "%-32s %10s %8s %8s" "ECO size" count share limit]
    say [format "%-32s %10d" "standard cells in the base" $base_count]
    say [format "%-32s %10d" "standard cells in the ECO" [dict size $after]]
    say [format "%-32s %10d" "added" $added]
    say [format "%-32s %10d" "  of them antenna diodes" $diodes]
    say [format "%-32s %10d" "removed" $removed]
    say [format "%-32s %10d" "resized" $resized]
    say [format "%-32s %10d" "moved" $moved]
    say [format "%-32s %10d %7.2f%% %7s" "touched" $touched $touched_pct "4%"]
    say [format "%-32s %10d" "hold buffers added" $hold_buffers]
    say [format "%-32s %10.1f %7.2f%% %7s" "hold buffer area (um2)" $hold_area $hold_pct "<10%"]
    say [format "%-32s %10.1f" "standard-cell area (um2)" $cell_area]
    if {$touched_pct > 4.0} {
        fail [format "the ECO touches %d of %d standard cells (%.2f%%), over 4%%" $touched $base_count $touched_pct]
    }
    if {$hold_pct >= 10.0} {
        fail [format "hold buffers take %.1f um2, %.2f%% of the cell area, not under 10%%" $hold_area $hold_pct]
    }
} problem]} {
    fail "the check could not run: $problem"
}

say ""
foreach message $failures {
    say "FAIL: $message"
}
set problems [llength $failures]
if {$problems} {
    say "eco-frozen: FAIL, $problems [expr {$problems == 1 ? "problem" : "problems"}]"
} else {
    say "eco-frozen: passed"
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
