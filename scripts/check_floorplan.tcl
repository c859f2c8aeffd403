# Floorplan and scan targets on a placed database, run in CI
source flow/common.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set failures {}

proc fail {message} {
    puts "FAIL: $message"
    lappend ::failures $message
}

proc um {value} {
    return [format %.2f [microns $value]]
}

# A deliberately wrong input, to show that the check can fail
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) eq "swap_pins"} {
    set first [lindex [[$block findBTerm "in_data\[0\]"] getBPins] 0]
    set second [lindex [[$block findBTerm "in_data\[1\]"] getBPins] 0]
    set box [$first getBBox]
    set other [$second getBBox]
    set x_first [$box xMin]
    set x_second [$other xMin]
    foreach pin [list $first $second] x [list $x_second $x_first] {
        set shape [lindex [$pin getBoxes] 0]
        set layer [$shape getTechLayer]
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set y0 [$shape yMin]
        set y1 [$shape yMax]
        odb::dbBox_destroy $shape
        odb::dbBox_create $pin $layer $x $y0 [expr {$x + $width}] $y1
    }
    puts "fault: in_data\[0\] and in_data\[1\] swapped"
}

# Utilization: standard cells and SRAMs over the core, at most 50%
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 50.0} {
    fail [format "utilization %.1f%% is over 50%%" $utilization]
}

# Keep-outs: no row and no cell within 10 um of an SRAM
set halo [dbu 10.0]
set srams [sram_instances]
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
            fail "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}
if {[info exists ::env(LEGAL)]} {
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set area [$cell getBBox]
        foreach inst $srams {
            set box [$inst getBBox]
            if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
                [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
                fail "[$cell getName] lies in the keep-out of [$inst getName]"
            }
        }
    }
}

# SRAM orientation: face-to-face pairs, lane 1 the mirror of lane 0
set die [$block getDieArea]
set expected [dict create \
    0,bank0 R0 0,bank1 MX 0,bank2 R0 0,bank3 MX 0,bitmap_fwd MX 0,bitmap_rev R0 \
    1,bank0 MY 1,bank1 R180 1,bank2 MY 1,bank3 R180 1,bitmap_fwd R180 1,bitmap_rev MY]
set placed [dict create]
foreach inst $srams {
    if {![regexp {u_lane(\d)\.u_(bank\d|bitmap_fwd|bitmap_rev)\.} [$inst getName] -> lane position]} {
        fail "[$inst getName] is no known SRAM position"
        continue
    }
    dict set placed $lane,$position $inst
    if {[$inst getOrient] ne [dict get $expected $lane,$position]} {
        fail "[$inst getName] is [$inst getOrient], expected [dict get $expected $lane,$position]"
    }
}
foreach {upper lower} {bank0 bank1 bank2 bank3 bitmap_rev bitmap_fwd} {
    foreach lane {0 1} {
        if {![dict exists $placed $lane,$upper] || ![dict exists $placed $lane,$lower]} {
            fail "lane $lane lacks $upper or $lower"
            continue
        }
        set top_box [[dict get $placed $lane,$upper] getBBox]
        set bottom_box [[dict get $placed $lane,$lower] getBBox]
        if {[$top_box yMin] <= [$bottom_box yMax]} {
            fail "lane $lane $upper does not sit above $lower across their channel"
        }
    }
}
set centre2 [expr {[$die xMin] + [$die xMax]}]
dict for {key inst} $placed {
    lassign [split $key ,] lane position
    if {$lane != 0 || ![dict exists $placed 1,$position]} {
        continue
    }
    set box [$inst getBBox]
    set mirror [[dict get $placed 1,$position] getBBox]
    if {abs(([$box xMin] + [$mirror xMax]) - $centre2) > [dbu 1.0] || [$box yMin] != [$mirror yMin]} {
        fail "lane 1 $position is not the mirror image of lane 0's"
    }
}

# Pin sides
proc pin_side {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]]} {
        return none
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    }
    return inside
}

proc pin_x {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $name]
    if {[string match qm_* $name]} {
        set want east
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set want south
    } else {
        set want north
    }
    if {$side ne $want} {
        fail "$name is on the $side edge, expected $want"
    }
}

# North order, west to east
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set order {}
for {set lane 0} {$lane < 16} {incr lane} {
    if {$lane == 9} {
        lappend order in_valid {*}[bits in_port 3] {*}[bits in_fcs_next 2] core_rst_n core_clk out_valid {*}[bits out_port 3]
    }
    foreach side {in out} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend order "${side}_data\[[expr {8 * $lane + $bit}]\]"
        }
        lappend order "${side}_lane_valid\[$lane\]" "${side}_sof\[$lane\]" "${side}_eof\[$lane\]"
    }
}
foreach channel {desc0 desc1} {
    lappend order ${channel}_valid {*}[bits ${channel}_port 2] {*}[bits ${channel}_queue 12] {*}[bits ${channel}_class 3] ${channel}_miss
}
set previous -1
set previous_name ""
foreach name $order {
    if {[pin_side $name] ne "north"} {
        continue
    }
    set x [pin_x $name]
    if {$x <= $previous} {
        fail "north pin order: $name at [um $x] um is not east of $previous_name"
    }
    set previous $x
    set previous_name $name
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {[pin_side core_clk] eq "north" && abs([pin_x core_clk] - $centre) > [dbu 0.24]} {
    fail "core_clk at [um [pin_x core_clk]] um is not at the centre [um $centre] um"
}

# Layers: signal pins and wires no higher than Metal5, supply pins on TopMetal1, nothing on TopMetal2
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    fail "supply pin [$term getName] on $layer"
                }
            } elseif {$layer ni $signal_layers} {
                fail "[$term getName] pin on $layer"
            }
        }
    }
}
foreach net {VDD VSS} {
    set supply [$block findBTerm $net]
    if {$supply eq "NULL" || ![llength [$supply getBPins]]} {
        fail "no $net supply pin"
    }
    foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
                fail "$net has a wire on TopMetal2"
                break
            }
        }
    }
}
foreach script [glob flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {set_routing_layers.*-(signal|clock)\s+(\S+)-(\S+)} $line -> kind low high] && $high ne "Metal5"} {
            fail "$script routes $kind nets up to $high"
        }
    }
    close $handle
}

# Scan chains: eight, every scan flop on one, lengths within 10%
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
# The next scan flop or lockup latch on a net, looking through repair buffers
proc chain_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set name [[$term getMTerm] getName]
            set master [[[$term getInst] getMaster] getName]
            if {($name eq "SCD" && [string match sg13g2_sdf* $master]) || ($name eq "D" && $master eq "sg13g2_dllrq_1")} {
                return [$term getInst]
            }
            if {$name eq "A" && [string match sg13g2_buf_* $master]} {
                set output [[[$term getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set seen [dict create]
    while {1} {
        set next [chain_load $net]
        if {$next eq "" || [dict exists $seen $next]} {
            break
        }
        dict set seen $next 1
        if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
            incr length
        }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set out_driver ""
    foreach term [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set out_driver [$term getInst]
        }
    }
    if {$out_driver eq ""} {
        fail "scan_out\[$chain\] has no driver"
    }
    lappend lengths $length
    incr on_chains $length
}
puts "scan chains: lengths $lengths, $on_chains of $scan_flops scan flops"
if {$on_chains != $scan_flops} {
    fail "[expr {$scan_flops - $on_chains}] scan flops are on no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || $shortest < 0.9 * $longest} {
    fail "scan chains differ by more than 10% ($shortest to $longest)"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed"
    exit 1
}
puts "check_floorplan: passed"
