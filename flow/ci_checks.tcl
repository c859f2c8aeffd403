# CI checks: constraints and endpoints in a mode, or with MODE=layout the SRAMs and supplies
source flow/common.tcl
set mode $::env(MODE)
read_db $build/$::env(STAGE).odb
source $platform/setRC.tcl
set failures {}

proc fail {message} {
    puts "FAIL: $message"
    lappend ::failures $message
}

if {$mode ne "layout"} {
    # Constraints as sign-off reads them. Warnings between the markers fail in make.
    set ::flow_scan_free 0
    puts "sdc read: begin $mode"
    read_sdc constraints/$mode.sdc
    puts "sdc read: end $mode"

    # Unconstrained endpoints, unclocked registers, loops
    estimate_parasitics -placement
    with_output_to_variable setup_report {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $setup_report] ne ""} {
        puts $setup_report
        fail "check_setup in $mode is not clean"
    }
    with_output_to_variable unconstrained_report {
        report_checks -unconstrained -format end -group_path_count 20
    }
    if {[regexp {unconstrained} $unconstrained_report]} {
        puts $unconstrained_report
        fail "unconstrained paths in $mode"
    }
} else {
    # SRAMs: inside the core, apart, on the site grid, in a legal orientation
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set srams [sram_instances]
    if {[llength $srams] != 12} {
        fail "expected 12 SRAMs, found [llength $srams]"
    }
    foreach inst $srams {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            fail "$name is off the site grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fail "$name is turned ([$inst getOrient])"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is not fixed ([$inst getPlacementStatus])"
        }
        foreach other $srams {
            set theirs [$other getBBox]
            if {[string compare $name [$other getName]] < 0 &&
                [$box xMax] > [$theirs xMin] && [$theirs xMax] > [$box xMin] &&
                [$box yMax] > [$theirs yMin] && [$theirs yMax] > [$box yMin]} {
                fail "$name overlaps [$other getName]"
            }
        }
    }

    # Supplies: the grid in one piece, and a Metal4-Metal5 via on every SRAM supply
    # pin. Cells join the rails only once they are legalized, so this part runs on
    # the grid's own database or a legalized one.
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "power grid $net: $message"
        }
    }

    proc pin_boxes {inst terminal} {
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set origin [$inst getBBox]
        set x0 [$origin xMin]
        set y0 [$origin yMin]
        set orient [$inst getOrient]
        set boxes {}
        foreach pin [[$master findMTerm $terminal] getMPins] {
            foreach shape [$pin getGeometry] {
                set xs [list [$shape xMin] [$shape xMax]]
                set ys [list [$shape yMin] [$shape yMax]]
                if {$orient in {MY R180}} {
                    set xs [list [expr {$width - [lindex $xs 1]}] [expr {$width - [lindex $xs 0]}]]
                }
                if {$orient in {MX R180}} {
                    set ys [list [expr {$height - [lindex $ys 1]}] [expr {$height - [lindex $ys 0]}]]
                }
                lappend boxes [list [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] \
                    [expr {$x0 + [lindex $xs 1]}] [expr {$y0 + [lindex $ys 1]}]]
            }
        }
        return $boxes
    }

    set vias [dict create VDD {} VSS {}]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                set via [$shape getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} {
                    continue
                }
                dict lappend vias $net [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
    foreach inst $srams {
        foreach {terminal net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
            set term [$inst findITerm $terminal]
            if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne $net} {
                fail "[$inst getName]/$terminal is not on $net"
                continue
            }
            set reached 0
            foreach box [pin_boxes $inst $terminal] {
                lassign $box x0 y0 x1 y1
                foreach point [dict get $vias $net] {
                    lassign $point x y
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        incr reached
                    }
                }
            }
            if {!$reached} {
                fail "[$inst getName]/$terminal has no via to the Metal5 straps"
            }
        }
    }
}

# Every supply pin on its net, cells added after the grid included
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind in {POWER GROUND} && ([$term getNet] eq "NULL" || [[$term getNet] getSigType] ne $kind)} {
            if {[incr floating] <= 5} {
                puts "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$floating} {
    fail "$floating supply pins are on no supply net"
}

if {[llength $failures]} {
    puts "ci checks ($mode): [llength $failures] failed"
    exit 1
}
puts "ci checks ($mode): passed"
