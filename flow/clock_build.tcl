# Clock tree built from the placement: local gated branches with a fixed
# number of stages below each trunk entry, and a trunk that the tree builder
# balances over those entries alone.
#
# Below the trunk every register path has the same stages:
#   entry -> clock gate (or a stand-in buffer for free registers)
#         -> branch buffer (clkg_*) -> leaf buffer (clkleaf_*) -> registers
# A part is at most part_cap registers in a box of at most part_span um of
# half-perimeter, so every branch is local. A clock gate whose registers form
# several parts is copied once for each further part; the copies share its
# enable, test enable and clock. An SRAM clock pin is entered through two
# buffers (clksram_*; a build may set another count), which puts it one leaf
# stage ahead of the registers.

set clock_part_cap 64
set clock_part_span 500
set clock_leaf_cell sg13g2_buf_4
set clock_branch_cell sg13g2_buf_8
set clock_free_cell sg13g2_buf_4
set clock_sram_cell sg13g2_buf_8

proc db_master {name} {
    return [[ord::get_db] findMaster $name]
}

proc item_box {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc item_span {items} {
    lassign [item_box $items] x0 y0 x1 y1
    return [microns [expr {($x1 - $x0) + ($y1 - $y0)}]]
}

proc item_centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    set n [llength $items]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Items are {term x y}. Cut into k parts of near-equal size by recursive
# halving across the longer side of the box.
proc bisect_items {items k} {
    if {$k <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    lassign [item_box $items] x0 y0 x1 y1
    set index [expr {($x1 - $x0) >= ($y1 - $y0) ? 1 : 2}]
    set items [lsort -integer -index $index $items]
    set k1 [expr {$k / 2}]
    set n [llength $items]
    set n1 [expr {int(ceil(double($n) * $k1 / $k))}]
    return [concat [bisect_items [lrange $items 0 [expr {$n1 - 1}]] $k1] \
                [bisect_items [lrange $items $n1 end] [expr {$k - $k1}]]]
}

# Parts of at most cap items whose box stays within span um
proc split_parts {items cap span} {
    set k [expr {int(ceil(double([llength $items]) / $cap))}]
    set parts {}
    foreach part [bisect_items $items $k] {
        if {[llength $part] > 8 && [item_span $part] > $span} {
            lappend parts {*}[split_parts_halve $part $cap $span]
        } else {
            lappend parts $part
        }
    }
    return $parts
}

proc split_parts_halve {items cap span} {
    set parts {}
    foreach half [bisect_items $items 2] {
        lappend parts {*}[split_parts $half $cap $span]
    }
    return $parts
}

proc term_item {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    return [list $term $x $y]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [db_master $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_terms {items net} {
    foreach item $items {
        set term [lindex $item 0]
        $term disconnect
        $term connect $net
    }
}

# Branch buffer and leaves under one part. The branch buffer's input is
# returned, unconnected.
proc build_part {items tag} {
    global clock_built
    lassign [item_centre $items] cx cy
    set branch [new_cell $::clock_branch_cell clkg_$tag $cx $cy]
    set branch_net [new_clock_net clkg_net_$tag]
    [$branch findITerm X] connect $branch_net
    set leaves [expr {int(ceil([llength $items] / 8.0))}]
    set index 0
    foreach group [bisect_items $items $leaves] {
        if {[llength $group] > 8} {
            error "clock leaf $tag.$index holds [llength $group] registers"
        }
        lassign [item_centre $group] lx ly
        set leaf [new_cell $::clock_leaf_cell clkleaf_${tag}_$index $lx $ly]
        set leaf_net [new_clock_net clkleaf_net_${tag}_$index]
        [$leaf findITerm A] connect $branch_net
        [$leaf findITerm X] connect $leaf_net
        move_terms $group $leaf_net
        incr index
        dict incr clock_built leaves
    }
    dict incr clock_built branches
    return [$branch findITerm A]
}

proc clock_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

# Registers and the scan lockup latches
proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_dllrq* $master]}]
}

# The whole structure below the trunk of one clock root net
proc build_clock_branches {root} {
    global clock_built
    set clock_built [dict create leaves 0 branches 0 copies 0 free 0 srams 0]
    set block [ord::get_db_block]
    set net [$block findNet $root]
    set free {}
    set part_index 0
    foreach term [clock_loads $net] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            set gated [[$inst findITerm GCLK] getNet]
            set items {}
            foreach load [clock_loads $gated] {
                if {![is_register [$load getInst]]} {
                    error "clock gate [$inst getName] drives [[$load getInst] getName]"
                }
                lappend items [term_item $load]
            }
            set parts [split_parts $items $::clock_part_cap $::clock_part_span]
            set first 1
            foreach part $parts {
                set tag ${root}_$part_index
                incr part_index
                lassign [item_centre $part] cx cy
                if {$first} {
                    set gate $inst
                    set first 0
                } else {
                    set gate [new_cell sg13g2_slgcp_1 clkgate_$tag $cx $cy]
                    foreach pin {CLK GATE SCE} {
                        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                    }
                    [$gate findITerm GCLK] connect [new_clock_net clkgate_net_$tag]
                    dict incr clock_built copies
                }
                $gate setLocation $cx $cy
                set gclk [[$gate findITerm GCLK] getNet]
                set entry [build_part $part $tag]
                # The registers move to the leaves; the gate drives the
                # branch buffer alone
                foreach load [clock_loads $gclk] {
                    $load disconnect
                }
                $entry connect $gclk
                [$entry getInst] setLocation $cx $cy
            }
        } elseif {[[$inst getMaster] isBlock]} {
            lassign [term_item $term] t x y
            set tag ${root}_[dict get $clock_built srams]
            # A chain of buffers into the SRAM's clock pin: the last of the
            # SRAM cell, the others of the free cell. Each stage fewer than
            # the registers' three puts the SRAM's clock earlier.
            set stages [dict get $::sram_clock_stages $root [[$inst getMaster] getName]]
            set upper $net
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set letter [string index abcdefgh [expr {$stage - 1}]]
                set cell [expr {$stage == $stages ? $::clock_sram_cell : $::clock_free_cell}]
                set buffer [new_cell $cell clksram_${tag}_$letter $x $y]
                set lower [new_clock_net clksram_net_${tag}_$letter]
                [$buffer findITerm A] connect $upper
                [$buffer findITerm X] connect $lower
                set upper $lower
            }
            $term disconnect
            $term connect $upper
            dict incr clock_built srams
        } elseif {[is_register $inst]} {
            lappend free [term_item $term]
        } else {
            error "clock $root drives [$inst getName] ($master)"
        }
    }
    # Free registers: a stand-in buffer takes the clock gate's place
    foreach part [split_parts $free $::clock_part_cap $::clock_part_span] {
        set tag ${root}_$part_index
        incr part_index
        lassign [item_centre $part] cx cy
        set stand [new_cell $::clock_free_cell clkfree_$tag $cx $cy]
        set stand_net [new_clock_net clkfree_net_$tag]
        [$stand findITerm X] connect $stand_net
        set entry [build_part $part $tag]
        $entry connect $stand_net
        [$stand findITerm A] connect $net
        dict incr clock_built free
    }
    puts "clock build $root: $clock_built"
}

# Clock cells by master, for the stage log: every buffer and inverter that
# drives a clock net, and the clock gates apart
proc report_clock_cells {} {
    set counts [dict create]
    set over 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        dict incr counts [[[$driver getInst] getMaster] getName]
        if {[llength [clock_loads $net]] > 8} {
            incr over
        }
    }
    dict for {master count} $counts {
        puts "clock cells: $master $count"
    }
    puts "clock nets over fanout 8: $over"
}

# Trunk: a quadtree over the trunk entries. Every node sits at the centre of
# its box and drives the centres of its four quarters, so the wires from a
# node to its children have one length. Long wires get repeaters at equal
# steps, the same number on every sibling. Each entry joins the tap of the
# cell it lies in, or the nearest tap with room where that cell is full.
set trunk_levels 4
set trunk_step 550
set trunk_tap_fanout 8
set trunk_repeater sg13g2_buf_16

proc trunk_path {net x0 y0 x1 y1 tag} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {int(ceil([microns $length] / $::trunk_step))}]
    for {set step 1} {$step < $steps} {incr step} {
        # Along the horizontal leg first, then the vertical one
        set along [expr {double($length) * $step / $steps}]
        set dx [expr {abs($x1 - $x0)}]
        if {$along <= $dx} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * round($along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * round($along - $dx)}]
        }
        set repeater [new_cell $::trunk_repeater clktrunk_${tag}_r$step $x $y]
        [$repeater findITerm A] connect $net
        set net [new_clock_net clktrunk_net_${tag}_r$step]
        [$repeater findITerm X] connect $net
        dict incr ::trunk_built repeaters
    }
    return $net
}

proc trunk_node {net x0 y0 box level cells tag} {
    lassign $box bx0 by0 bx1 by1
    set cx [expr {($bx0 + $bx1) / 2}]
    set cy [expr {($by0 + $by1) / 2}]
    set net [trunk_path $net $x0 $y0 $cx $cy $tag]
    if {$level == $::trunk_levels} {
        set master $::trunk_tap_cell
    } else {
        set master [lindex $::trunk_node_cells $level]
    }
    set node [new_cell $master clktrunk_$tag $cx $cy]
    [$node findITerm A] connect $net
    set out [new_clock_net clktrunk_net_$tag]
    [$node findITerm X] connect $out
    dict incr ::trunk_built nodes
    if {$level == $::trunk_levels} {
        foreach term [dict get $cells $tag] {
            $term connect $out
        }
        return
    }
    set quarter 0
    foreach {qx0 qy0 qx1 qy1} [list $bx0 $by0 $cx $cy  $cx $by0 $bx1 $cy  $bx0 $cy $cx $by1  $cx $cy $bx1 $by1] {
        set child ${tag}$quarter
        incr quarter
        set used 0
        foreach key [dict keys $cells] {
            if {[string first $child $key] == 0} {
                set used 1
                break
            }
        }
        if {$used} {
            trunk_node $out $cx $cy [list $qx0 $qy0 $qx1 $qy1] [expr {$level + 1}] $cells $child
        }
    }
}

# Cell of the finest level that holds a point, as the path of quarters
proc trunk_cell {box x y} {
    set tag t
    for {set level 0} {$level < $::trunk_levels} {incr level} {
        lassign $box bx0 by0 bx1 by1
        set cx [expr {($bx0 + $bx1) / 2}]
        set cy [expr {($by0 + $by1) / 2}]
        set quarter [expr {($x >= $cx ? 1 : 0) + ($y >= $cy ? 2 : 0)}]
        append tag $quarter
        set box [list [expr {$x >= $cx ? $cx : $bx0}] [expr {$y >= $cy ? $cy : $by0}] \
                     [expr {$x >= $cx ? $bx1 : $cx}] [expr {$y >= $cy ? $by1 : $cy}]]
    }
    return [list $tag $box]
}

proc build_clock_trunk {root} {
    set ::trunk_built [dict create nodes 0 repeaters 0]
    set block [ord::get_db_block]
    set net [$block findNet $root]
    set items {}
    foreach term [clock_loads $net] {
        lappend items [term_item $term]
    }
    set box [item_box $items]
    lassign $box bx0 by0 bx1 by1
    set box [list $bx0 $by0 [expr {$bx1 + 1}] [expr {$by1 + 1}]]

    # Entries into the cells, overflow to the nearest cell with room
    set cells [dict create]
    set centres [dict create]
    set overflow {}
    foreach item $items {
        lassign $item term x y
        lassign [trunk_cell $box $x $y] tag cell
        dict set centres $tag [list [expr {([lindex $cell 0] + [lindex $cell 2]) / 2}] [expr {([lindex $cell 1] + [lindex $cell 3]) / 2}]]
        if {[dict exists $cells $tag] && [llength [dict get $cells $tag]] >= $::trunk_tap_fanout} {
            lappend overflow $item
        } else {
            dict lappend cells $tag $term
        }
    }
    foreach item $overflow {
        lassign $item term x y
        set best ""
        dict for {tag centre} $centres {
            if {[dict exists $cells $tag] && [llength [dict get $cells $tag]] >= $::trunk_tap_fanout} {
                continue
            }
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tag
                set best_distance $distance
            }
        }
        dict lappend cells $best $term
    }

    foreach term [clock_loads $net] {
        $term disconnect
    }

    # Root buffer at the pin, then the quadtree
    set pin [$block findBTerm $root]
    set pin_box [$pin getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set rootbuf [new_cell sg13g2_buf_16 clkroot_$root $px $py]
    [$rootbuf findITerm A] connect $net
    set rootnet [new_clock_net clkroot_net_$root]
    [$rootbuf findITerm X] connect $rootnet
    trunk_node $rootnet $px $py $box 0 $cells t
    puts "clock trunk $root: [dict size $cells] taps, $::trunk_built, [llength $overflow] entries moved to a neighbouring tap"
}

# Trim by sizing at slow on placed parasitics. Leaves, branch buffers and
# taps whose registers arrive late of the median are made larger, and early
# ones smaller, one level a round, so the spread shrinks without any delay
# being added to the tree.
set trim_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc leaf_means {root} {
    set means [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkleaf_${root}_* [$inst getName]]} {
            continue
        }
        set total 0.0
        set count 0
        foreach term [clock_loads [[$inst findITerm X] getNet]] {
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
        dict set means $inst [expr {$total / $count}]
    }
    return $means
}

# Leaf means and their median, the trim's target
proc leaf_target {root estimate} {
    if {$estimate} {
        estimate_parasitics -placement
    }
    set means [leaf_means $root]
    return [list $means [median [dict values $means]]]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc resize_step {inst direction {largest 2}} {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $::trim_sizes $master]
    set next [expr {$index + $direction}]
    if {$index < 0 || $next < 0 || $next > $largest} {
        return 0
    }
    $inst swapMaster [db_master [lindex $::trim_sizes $next]]
    return 1
}

# Driver of an instance's input net
proc driver_of {inst} {
    set term [$inst findITerm A]
    if {$term eq "NULL"} {
        set term [$inst findITerm CLK]
    }
    return [[[$term getNet] getFirstOutput] getInst]
}

proc trim_clock {root tolerance {estimate 1} {levels {tap branch leaf}}} {
    foreach level $levels {
        lassign [leaf_target $root $estimate] means target

        # Group the leaves under the instance that this level sizes
        set groups [dict create]
        dict for {leaf mean} $means {
            set owner $leaf
            if {$level ne "leaf"} {
                set owner [driver_of $leaf]
            }
            if {$level in {tap node}} {
                set owner [driver_of [driver_of $owner]]
            }
            if {$level eq "node"} {
                set owner [driver_of $owner]
            }
            dict lappend groups $owner $mean
        }
        set up 0
        set down 0
        dict for {owner values} $groups {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            # A clock gate is a size-1 driver, and a larger branch buffer
            # behind it costs more in the gate than it saves
            set largest 2
            if {$level eq "branch" && [[[driver_of $owner] getMaster] getName] eq "sg13g2_slgcp_1"} {
                set largest 1
            }
            if {$mean > $target + $tolerance} {
                incr up [resize_step $owner 1 $largest]
            } elseif {$mean < $target - $tolerance} {
                incr down [resize_step $owner -1]
            }
        }
        puts [format "clock trim %s %s: median %.3f ns, %d up, %d down" $root $level $target $up $down]
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
}

# Branches that stay early with every cell at the smallest size. The trim
# can only slow a branch by sizing down, so a branch of one or two leaves on
# a short trunk path stays early: in release 1.3 such a branch of eight
# registers came 0.19 ns under the median and set the skew. A branch whose
# mean is more than margin under the median gets a copy of its branch
# buffer behind it, when that stage's delay keeps it under the median plus
# half the margin. It runs after the edge repair, which sizes such branches
# up again.
proc deepen_early_branches {root margin {estimate 1}} {
    lassign [leaf_target $root $estimate] means target
    set branches [dict create]
    dict for {leaf mean} $means {
        dict lappend branches [driver_of $leaf] $leaf
    }
    set added 0
    dict for {branch leaves} $branches {
        if {![string match clkg_* [$branch getName]]} {
            continue
        }
        set total 0.0
        set stage 0.0
        foreach leaf $leaves {
            set total [expr {$total + [dict get $means $leaf]}]
            set stage [expr {max($stage, [get_property [get_pins [$leaf getName]/A] arrival_max_rise])}]
        }
        set mean [expr {$total / [llength $leaves]}]
        set stage [expr {$stage - [get_property [get_pins [$branch getName]/A] arrival_max_rise]}]
        if {$mean > $target - $margin || $mean + $stage > $target + $margin / 2} {
            continue
        }
        set net [[$branch findITerm X] getNet]
        lassign [$branch getLocation] x y
        set tag [string range [$branch getName] 5 end]
        insert_buffer -buffer_cell [[$branch getMaster] getName] -net [get_nets [$net getName]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkdeep_$tag -net_name clkdeep_net_$tag
        incr added
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
    puts [format "clock deepen %s: median %.3f ns, %d branches given a stage" $root $target $added]
}

# Root buffer at a clock pin
proc buffer_clock_root {port} {
    set pin [[ord::get_db_block] findBTerm $port]
    set box [$pin getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] -location [list $x $y] \
        -buffer_name clkroot_$port -net_name clkroot_net_$port
}

# Register arrival spread of a clock, for the stage log
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_name [lindex [get_property $pin clocks] 0]] eq $clock
            && [string match sg13g2_*df* [get_name [get_lib_cells -of [$pin instance]]]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [lsort -real $arrivals]
}

proc report_clock_spread {clock} {
    set arrivals [clock_arrivals $clock]
    set count [llength $arrivals]
    puts [format "clock spread %s: %d registers from %.3f to %.3f ns, mean %.3f, skew %.3f ns" $clock \
        $count [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Trim rounds. A size step on a trunk node moves four taps at once and can
# overshoot, so the sizes of the round with the least register spread are
# kept.
proc trim_clock_rounds {root tolerance estimate levels rounds} {
    set best ""
    for {set round 0} {$round <= $rounds} {incr round} {
        if {$round} {
            trim_clock $root $tolerance $estimate $levels
        }
        set arrivals [clock_arrivals $root]
        set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
        puts [format "clock trim %s round %d: register spread %.3f ns" $root $round $spread]
        if {$best eq "" || $spread < $best} {
            set best $spread
            set masters [dict create]
            foreach inst [[ord::get_db_block] getInsts] {
                if {[regexp {^clk(trunk|g|leaf|free|deep)_} [$inst getName]]} {
                    dict set masters $inst [[$inst getMaster] getName]
                }
            }
        }
    }
    dict for {inst master} $masters {
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [db_master $master]
        }
    }
    if {$estimate} {
        estimate_parasitics -placement
    }
    puts [format "clock trim %s: kept the sizes of a spread of %.3f ns" $root $best]
}

# Clock pin edges. A tree buffer whose loads see an edge over the limit at
# slow takes the next size up, after the trim, which may have made it
# smaller. With split set, a leaf already at its largest size has its
# registers cut in two, and the half farther from it moves to a copy of the
# leaf at that half's centre, on the same branch net. That serves a leaf
# whose registers are spread so far that its wire alone makes the edge,
# where no driver size helps. Buffers above the leaves keep their loads,
# so that the trunk stays balanced. The old net keeps its extracted parasitics until
# it is routed again, so a buffer is split once.
proc repair_clock_edges {limit estimate {split 0}} {
    for {set round 0} {$round < 3} {incr round} {
        set resized 0
        set copied 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![regexp {^clk(trunk|g|leaf|free|deep|sram)_} $name]} {
                continue
            }
            if {[info exists ::clock_split_done] && [dict exists $::clock_split_done $name]} {
                continue
            }
            set edge 0.0
            foreach term [clock_loads [[$inst findITerm X] getNet]] {
                set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                set edge [expr {max($edge, [get_property $pin slew_max])}]
            }
            if {$edge <= $limit} {
                continue
            }
            if {[resize_step $inst 1]} {
                incr resized
            } elseif {$split && [string match clkleaf_* $name]} {
                incr copied [split_clock_loads $inst $edge]
            }
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
        puts "clock edges: $resized buffers made larger and $copied split for edges over $limit ns"
        if {!$resized && !$copied} {
            break
        }
    }
}

proc split_clock_loads {inst edge} {
    set name [$inst getName]
    dict set ::clock_split_done $name 1
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]

    # held cells (spare flops) keep their clock net
    set items {}
    foreach term [clock_loads $output_net] {
        if {![[$term getInst] isDoNotTouch]} {
            lappend items [term_item $term]
        }
    }

    # the copy must not take the input net past a fanout of 8
    set fanout [llength [clock_loads $input_net]]
    if {[llength $items] < 2 || $fanout >= 8} {
        puts [format "clock edges: %s at %.3f ns not split, %d loads to move and %d on its input net" \
            $name $edge [llength $items] $fanout]
        return 0
    }

    lassign [$inst getLocation] x y
    set halves {}
    foreach half [bisect_items $items 2] {
        lassign [item_centre $half] cx cy
        lappend halves [list [expr {abs($cx - $x) + abs($cy - $y)}] $half]
    }
    set far [lindex [lsort -integer -index 0 $halves] end 1]
    lassign [item_centre $far] cx cy
    set copy [new_cell [[$inst getMaster] getName] ${name}_split $cx $cy]
    dict set ::clock_split_done [$copy getName] 1
    set copy_net [new_clock_net [$output_net getName]_split]
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    move_terms $far $copy_net
    puts [format "clock edges: %s at %.3f ns split, %d of its loads to %s" \
        $name $edge [llength $far] [$copy getName]]
    return 1
}

# Useful skew where a path family ends early. After setup repair, a leaf
# whose registers end setup paths under the margin gets one more stage
# ahead of it, so that it captures later, when every register on it
# launches paths with at least the margin plus the stage's delay to spare,
# and its latest register stays within the spread allowed of the earliest
# register of the clock (spread, under the register skew target). Returns
# the number of leaves delayed.
proc delay_failing_leaves {root margin cell spread} {
    lassign [leaf_target $root 1] means target
    set arrivals [clock_arrivals $root]
    set limit [expr {[lindex $arrivals 0] + $spread}]
    set late [dict create]
    foreach pin [get_pins -hierarchical */D] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![is_register $inst]} {
            continue
        }
        set clock_term [$inst findITerm CLK]
        if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
            continue
        }
        set leaf [[[$clock_term getNet] getFirstOutput] getInst]
        if {[string match clkleaf_${root}_* [$leaf getName]]} {
            dict set late $leaf 1
        }
    }
    set delayed 0
    foreach leaf [dict keys $late] {
        # the leaf's own delay bounds the new stage's, which drives one buffer input
        set stage [expr {[get_property [get_pins [$leaf getName]/X] arrival_max_rise] \
            - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
        set latest 0.0
        set spare 1e9
        foreach term [clock_loads [[$leaf findITerm X] getNet]] {
            set name [[$term getInst] getName]
            set latest [expr {max($latest, [get_property [get_pins $name/[[$term getMTerm] getName]] arrival_max_rise])}]
            set out [get_pins -quiet $name/Q]
            if {$out ne ""} {
                set slack [get_property $out slack_max]
                if {$slack ne "" && $slack ne "INF"} {
                    set spare [expr {min($spare, $slack)}]
                }
            }
        }
        if {$latest + $stage > $limit} {
            puts [format "useful skew: %s not delayed, its latest register at %.3f ns and a %.3f ns stage pass %.3f" \
                [$leaf getName] $latest $stage $limit]
            continue
        }
        if {$spare < $margin + $stage} {
            puts [format "useful skew: %s not delayed, its registers launch with %.3f ns" [$leaf getName] $spare]
            continue
        }
        set input [$leaf findITerm A]
        set upper [$input getNet]
        lassign [$leaf getLocation] x y
        set tag [string range [$leaf getName] 8 end]
        set stage_cell [new_cell $cell clkdeep_skew_$tag $x $y]
        set stage_net [new_clock_net clkdeep_skew_net_$tag]
        $input disconnect
        $input connect $stage_net
        [$stage_cell findITerm X] connect $stage_net
        [$stage_cell findITerm A] connect $upper
        incr delayed
        puts [format "useful skew: %s delayed by a %s stage, latest register %.3f ns, limit %.3f, registers launch with %.3f ns" \
            [$leaf getName] $cell $latest $limit $spare]
    }
    detailed_placement
    estimate_parasitics -placement
    puts "useful skew $root: $delayed of [dict size $late] leaves with failing registers delayed"
    return $delayed
}
