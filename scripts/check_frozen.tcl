# ECO against its base: SRAM placement, supply grid and the ECO's size

source [file join [file dirname [info script]] frozen_procs.tcl]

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
    lassign [open_pair ECO_DATABASE eco-frozen ECO] base eco

    compare_srams $base $eco ECO
    compare_grid $base $eco ECO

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

finish_check eco-frozen
