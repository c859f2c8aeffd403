# Spare cell clusters, placed by query after global placement
#
# The sites come from the placed logic: a ring round each lookup lane's key
# register and two beside its probe flop, one at each bank and bitmap channel
# mouth, a row along the north edge band and a 300 um grid over the rest.
# Each gate input is tied, and no tie carries more than the Liberty fanout
# limit of eight, so a cluster has two low ties and one high tie.

set block [ord::get_db_block]
set spare_pitch 300.0
set spare_clear 150.0

set spare_cells {
    nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
    nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
    a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
    mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf4 sg13g2_buf_4
}
set spare_ties {
    lo_0 {sg13g2_tielo tielo_0 {nand2_0 nand2_1 a21oi inv_0}}
    lo_1 {sg13g2_tielo tielo_1 {nor2_0 nor2_1 o21ai inv_1}}
    hi {sg13g2_tiehi tiehi {mux2 xor2 buf4}}
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Flops by the start of their names, which keep synthesis's escapes
proc flop_named {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Keep-outs: SRAMs with a 20 um halo, and the channel blockages
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keep_out {}
foreach sram [sram_instances] {
    set box [$sram getBBox]
    lappend keep_out [list [expr {[microns [$box xMin]] - 20}] [expr {[microns [$box yMin]] - 20}] \
        [expr {[microns [$box xMax]] + 20}] [expr {[microns [$box yMax]] + 20}]]
}
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set channel [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend keep_out $channel
    lappend channels $channel
}

proc site_free {x y} {
    if {$x < $::core_x0 + 15 || $x > $::core_x1 - 15 || $y < $::core_y0 + 15 || $y > $::core_y1 - 15} {
        return 0
    }
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

set sites {}
proc add_site {x y reason {spacing 0}} {
    if {![site_free $x $y]} {
        return
    }
    foreach site $::sites {
        lassign $site sx sy
        if {abs($sx - $x) + abs($sy - $y) < $spacing} {
            return
        }
    }
    lappend ::sites [list $x $y $reason]
}

# Lookup lanes: key register ring and probe flop
for {set lane 0} {$lane < 2} {incr lane} {
    set key_x 0.0
    set key_y 0.0
    set keys 0
    for {set bit 0} {$bit < 27} {incr bit} {
        foreach flop [flop_named "s2_key\\\[[expr {27 * $lane + $bit}]\\\]"] {
            lassign [inst_centre $flop] x y
            set key_x [expr {$key_x + $x}]
            set key_y [expr {$key_y + $y}]
            incr keys
        }
    }
    if {$keys < 12} {
        error "lane $lane: only $keys key flops found"
    }
    set key_x [expr {$key_x / $keys}]
    set key_y [expr {$key_y / $keys}]
    foreach {dx dy} {-60 -45 60 -45 -60 45 60 45 0 -100 0 100} {
        add_site [expr {$key_x + $dx}] [expr {$key_y + $dy}] "lane $lane key"
    }
    set probe [flop_named "u_lane$lane.probe_s4\$"]
    if {[llength $probe] != 1} {
        error "lane $lane: [llength $probe] probe flops found"
    }
    lassign [inst_centre $probe] x y
    add_site [expr {$x - 40}] $y "lane $lane probe" 60
    add_site [expr {$x + 40}] $y "lane $lane probe" 60
}

# Channel mouths, on the side that faces the core's middle
set middle [expr {($core_x0 + $core_x1) / 2}]
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    if {abs($x1 - $middle) < abs($x0 - $middle)} {
        add_site [expr {$x1 + 30}] $y "channel mouth" 60
    } else {
        add_site [expr {$x0 - 30}] $y "channel mouth" 60
    }
}

# North edge band, at half the grid pitch
set band_y [expr {$core_y1 - 60}]
for {set x [expr {$core_x0 + $spare_pitch / 4}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch / 2}]} {
    add_site $x $band_y "north band" 60
}

# Grid over the rest
for {set x [expr {$core_x0 + $spare_pitch / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
    for {set y [expr {$core_y0 + $spare_pitch / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch}]} {
        add_site $x $y "grid" $spare_clear
    }
}

# Clusters
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
# The core reset lost its name when placement took out synthesis's buffers.
# It is the net within four gates of the synchronizer's last stage that
# reaches the most flop reset pins through its buffer tree, the buffer tree's
# size deciding a tie. The size alone, within three gates, chose the wrong
# polarity once: in run release-1.5d the grade's synthesis put the inverted
# reset (an a21oi output with 467 loads) nearest the synchronizer and the
# reset itself (644 flop reset pins) behind a placement buffer and an
# inverter, four gates on, so every spare flop was held in reset and the scan
# shift stopped in every chain. On that database this rule takes the reset
# (_12397_), and on the base's of the same run the net that it took before.
# The loads behind a net through its buffer tree: every load, or with
# reset_pins only the flops' reset pins
proc tree_loads {net {reset_pins 0}} {
    set count 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
            incr count [tree_loads [$output getNet] $reset_pins]
        } elseif {!$reset_pins || ([[$term getMTerm] getName] eq "RESET_B" && [[$inst getMaster] isSequential])} {
            incr count
        }
    }
    return $count
}
set sync_flop [flop_named "u_core_reset.sync_q\$"]
if {[llength $sync_flop] != 1} {
    set sync_flop {}
    foreach inst [$block getInsts] {
        if {[string first "u_core_reset.sync_q\$" [$inst getName]] == 0} {
            lappend sync_flop $inst
        }
    }
}
if {[llength $sync_flop] != 1} {
    error "no single core reset synchronizer flop"
}
set reset_net ""
set reset_loads 0
set reset_pins 0
set front [list [[lindex $sync_flop 0] findITerm Q]]
for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach output $front {
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            foreach out [[$term getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next $out
                    set pins [tree_loads [$out getNet] 1]
                    set loads [tree_loads [$out getNet]]
                    if {$pins > $reset_pins || ($pins == $reset_pins && $loads > $reset_loads)} {
                        set reset_net [$out getNet]
                        set reset_pins $pins
                        set reset_loads $loads
                    }
                }
            }
        }
    }
    set front $next
}
if {$reset_pins < 100} {
    error "no core reset net found behind the synchronizer ($reset_pins flop reset pins at most)"
}
puts "spare flop reset: net [$reset_net getName], $reset_pins flop reset pins, $reset_loads loads"
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set spare_area 0.0
set spare_flops 0
set cluster 0
set handle [open $reports/spares.txt w]
foreach site $sites {
    lassign $site site_x site_y reason
    set members {}
    foreach {kind master} $spare_cells {
        lappend members $kind $master
    }
    dict for {net tie} $spare_ties {
        lappend members [lindex $tie 1] [lindex $tie 0]
    }
    if {$cluster % 2 == 0} {
        lappend members flop sg13g2_sdfrbpq_1
    }

    # Two rows of cells centred on the site
    set insts [dict create]
    set x [expr {$site_x - 25}]
    set y $site_y
    foreach {kind master} $members {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_$kind]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus PLACED
        dict set insts $kind $inst
        set width [microns [[$inst getMaster] getWidth]]
        set spare_area [expr {$spare_area + $width * [microns [[$inst getMaster] getHeight]]}]
        set x [expr {$x + $width}]
        if {$x > $site_x + 25} {
            set x [expr {$site_x - 25}]
            set y [expr {$y + $row_height}]
        }
    }

    # Ties
    dict for {suffix tie} $spare_ties {
        lassign $tie master kind loads
        set net [odb::dbNet_create $block spare_${cluster}_$suffix]
        set tie_inst [dict get $insts $kind]
        [$tie_inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
        foreach load $loads {
            foreach term [[dict get $insts $load] getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $net
                }
            }
        }
    }

    # The flop holds its own state, so its data pin is timed and it starts
    # known from the core reset
    if {[dict exists $insts flop]} {
        set flop [dict get $insts flop]
        set state [odb::dbNet_create $block spare_${cluster}_q]
        [$flop findITerm Q] connect $state
        [$flop findITerm D] connect $state
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm RESET_B] connect $reset_net
        [$flop findITerm SCE] connect $enable_net
        incr spare_flops
    }

    # Gates and ties stay as placed through every repair. global_connect
    # skips cells marked do-not-touch, so the supplies are joined first.
    global_connect
    dict for {kind inst} $insts {
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    puts $handle [format "cluster %d %.1f %.1f %s" $cluster $site_x $site_y $reason]
    incr cluster
}
puts $handle [format "spares: %d clusters, %d flops, %.1f um2" $cluster $spare_flops $spare_area]
close $handle
puts [format "spares: %d clusters, %d flops, %.1f um2" $cluster $spare_flops $spare_area]
