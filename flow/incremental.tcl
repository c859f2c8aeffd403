source flow/repair.tcl

# Repair on a routed database: snapshot, locked legalizing, rerouting of the
# touched nets, fillers and antenna rounds

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Every net's pins with their places, and every cell's master
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lassign [$inst getLocation] x y
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return [lsort $pins]
}

# A routed stage with its extracted parasitics at every corner
proc open_routed {stage} {
    open_stage $stage 1
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    foreach corner $::corners {
        read_spef -corner $corner $::build/${stage}_$corner.spef
    }
}

proc snapshot_routed {} {
    set block [ord::get_db_block]
    set ::before_nets [dict create]
    set ::before_masters [dict create]
    foreach inst [$block getInsts] {
        dict set ::before_masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set ::before_nets [$net getName] [net_pins $net]
        }
    }
}

# Only new and resized cells move in legalizing
proc legalize_changed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before_masters $name]
            && [dict get $::before_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets whose pins changed or moved lose their wires, and the router
# redoes them from fresh guides
proc reroute_touched {report} {
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "incremental: $touched nets rerouted"
    global_route -end_incremental -congestion_report_file $report
}

proc finish_route {prefix} {
    filler_placement $::fillers
    global_connect
    set route_args [list -or_seed 1 -verbose 1 -output_drc $::reports/${prefix}_drc.rpt]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas -report_file $::reports/${prefix}_antennas_$rounds.txt] && $rounds < 3} {
        incr rounds
        remove_fillers
        repair_antennas -ratio_margin 30
        filler_placement $::fillers
        global_connect
        detailed_route {*}$route_args
    }

    # A pin that the rounds leave over the ratio gets a diode right beside
    # it. repair_antennas put its diodes at another pin of the same net
    # (net4308 of the first closure run kept six of them 250 um away).
    if {[check_antennas -report_file $::reports/${prefix}_antennas_left.txt]} {
        remove_fillers
        add_pin_diodes $::reports/${prefix}_antennas_left.txt $prefix
        filler_placement $::fillers
        global_connect
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::reports/${prefix}_antennas.txt
    check_placement -verbose
}

# Diodes beside the violating pins of a check_antennas report. Only the
# diodes move in legalizing, and only their nets are routed again.
proc add_pin_diodes {report prefix} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set handle [open $report]
    set pin ""
    set pins {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [string match *VIOLATED* $line] && [lsearch -exact $pins $pin] < 0} {
            lappend pins $pin
        }
    }
    close $handle

    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set nets {}
    set added 0
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        lassign [$term getAvgXY] found x y
        incr added
        set cell [odb::dbInst_create $block $diode ${prefix}_pin_diode_$added]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect [$term getNet]
        lappend nets [$term getNet]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "antenna pins given a diode: $added"
}

# One repair round on a routed database: transition, setup, hold, and
# transition again, because hold buffers on long nets slow their edges, then
# locked legalizing and rerouting of what changed. The transition margin is
# 20%, because nets that are routed again can come out longer than the
# resizer's estimate.
proc repair_routed {prefix setup_margin hold_margin {sizing_first 0}} {
    # On a routed net the resizer falls back to wire-load models (EST-0027),
    # so it put size-1 buffers on SRAM input wires of 180 fF, at 1.58 ns
    # against the SRAMs' 0.595 ns (release-1.0 base, and the first ECO
    # trials). Sizes 1 and 2 are left out of these repairs.
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
    # With sizes 1 and 2 out, the resizer took the delay cell as the smallest
    # buffer for fanout and slew repair: in run release-1.3b it put a
    # sg13g2_dlygate4sd3_1 (1.31 ns) as a fanout buffer on the path into
    # u_rewrite.out_data[51], which ended at -0.344 ns, and the ECO of
    # release 1.2 put four on clock-gate enable nets. Delay cells are left to
    # hold repair alone.
    set delay_cells [get_lib_cells -quiet */sg13g2_dlygate*]
    set_dont_use $delay_cells
    snapshot_routed
    remove_fillers
    global_route -start_incremental
    repair_design_held 20
    if {$sizing_first} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
            -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
    }
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
    unset_dont_use $delay_cells
    repair_hold_held -hold_margin $hold_margin -skip_buffer_removal -verbose
    set_dont_use $delay_cells

    # After sizing, repair_design can stop on a resized cell's net whose
    # global route misses a pin (RSZ-0074, _39678_/Y in the first trial).
    # The slow edges that it leaves are buffered below.
    if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
        puts "repair_routed: second repair_design stopped: $message"
    }
    buffer_slow_edges
    legalize_changed
    reroute_touched $::reports/${prefix}_congestion.rpt
    finish_route $prefix
}

# Slow edges that repair_design does not see. On a routed net it falls back
# to wire-load models (EST-0027), so a net that the router took on a long
# detour keeps its extracted edge: a size-1 XNOR in a bank channel drove
# 124 fF of wire at 1.65 ns in the first closure run. Each such net gets a
# size-8 buffer at its driver.
proc buffer_slow_edges {} {
    set path $::reports/slow_edges.txt
    sta::redirect_file_begin $path
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set handle [open $path]
    set report [read $handle]
    close $handle
    set names {}
    set nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [lsearch -exact $names [get_full_name $net]] < 0} {
            lappend names [get_full_name $net]
            lappend nets $net
        }
    }
    set buffered 0
    foreach net $nets {
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -location [list [microns $x] [microns $y]] \
            -buffer_name slow_edge -net_name slow_edge_net
        incr buffered
    }
    puts "slow edges buffered: $buffered nets"
}

# A round of setup repair by sizing alone, on the parasitics extracted after
# the round above. A new buffer or a pin swap leaves its nets without
# parasitics, so that the resizer times them with no wire (EST-0027), while
# a resized cell keeps its nets' extracted ones. In run release-1.4 the
# first round's electrical repair put a fanout buffer behind
# u_rewrite.s10_partial[5]; the setup repair read +0.115 ns on its path into
# u_rewrite.out_data[22], over the 0.1 ns margin, and the routed path came
# out at +0.008 ns. Sizing on fresh parasitics is timed as it will be routed.
proc repair_routed_sizing {prefix setup_margin hold_margin} {
    set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
    set delay_cells [get_lib_cells -quiet */sg13g2_dlygate*]
    snapshot_routed
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
    repair_hold_held -hold_margin $hold_margin -skip_buffer_removal -verbose
    set_dont_use $delay_cells
    size_slow_edge_drivers
    legalize_changed
    reroute_touched $::reports/${prefix}_congestion.rpt
    finish_route $prefix
}

# The pins over their transition limit at any loaded corner
proc slew_violator_pins {} {
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set names {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

# Drivers of pins over their transition limit on extracted parasitics take
# the next size of their cell, up to three rounds. The first round's
# rerouting can leave such a pin: in run release-1.5 the grade's
# u_lane1.u_bank2.u_sram/A_DIN[28] came out at 0.64 ns against the SRAM
# input's 0.595 ns after its net was routed again, and no later step looked
# at transitions. Sizing keeps the net's parasitics, so the new edge is timed
# as it will be routed. With nothing over its limit this does nothing.
proc size_slow_edge_drivers {} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 3} {incr round} {
        set drivers [dict create]
        foreach name [slew_violator_pins] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            if {$net eq ""} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "output"} {
                    dict set drivers [get_full_name [$pin instance]] 1
                }
            }
        }
        set resized 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
                continue
            }
            foreach larger {2 4 8 16} {
                if {$larger <= $size} {
                    continue
                }
                set next [[ord::get_db] findMaster $stem$larger]
                if {$next ne "NULL"} {
                    puts "slow edge: $name from $master to $stem$larger"
                    $inst swapMaster $next
                    incr resized
                    break
                }
            }
        }
        puts "slow edges: [dict size $drivers] drivers over a transition limit, $resized sized up"
        if {!$resized} {
            break
        }
    }
    buffer_slow_loads
}

# Pins still over their limit once their driver is at its largest size get a
# size-8 buffer of their own beside them, which takes the long wire's delay
# on its input, under the design's edge limit, and drives the pin over a
# short one. In run release-1.5e the grade's
# u_lane1.u_bank2.u_sram/A_DIN[27] read 0.405 ns against the SRAM's 0.38 ns
# at fast (0.485 against 0.476 at typical) behind a size-16 buffer that
# stood at its driver, 0.2 mm away.
proc buffer_slow_loads {} {
    set loads [dict create]
    foreach name [slew_violator_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict lappend loads [get_full_name $net] $name
        }
    }
    set buffered 0
    dict for {net_name pins} $loads {
        set iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pins] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name slow_load -net_name slow_load_net
        puts "slow load: [join $pins] buffered beside the pin"
        incr buffered
    }
    puts "slow loads buffered: $buffered nets"
}
