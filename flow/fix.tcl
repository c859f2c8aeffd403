# Fix revision: the link-management rule wired from spare cells, in metal alone
source flow/common.tcl
source flow/incremental.tcl
source flow/clock_build.tcl
set started [clock seconds]
set start $::env(FIX_START)

read_db $start/9_final.odb
set ::clock_tree_built 1
read_constraints
set_corner_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

proc flop_named {prefix} {
    set found {}
    foreach inst $::flops {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "fix: [llength $found] flops named $prefix*"
    }
    return [lindex $found 0]
}

proc term_place {term} {
    lassign [$term getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc inst_place {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "fix: [$inst getName] has no output"
}

# Free spares
# A spare is free while its output is open and its inputs sit on its own
# cluster's ties, so a database that an earlier fix used can be fixed again.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_)} [$inst getName] -> cluster]
        || [[$inst getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_4}
        || [[output_term $inst] getNet] ne "NULL"} {
        continue
    }
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ([$term getNet] eq "NULL" || ![string match ${cluster}* [[$term getNet] getName]])} {
            set tied 0
        }
    }
    if {$tied} {
        lappend free $inst
    }
}
puts "fix: [llength $free] free spare gates"

# Gate forms
# Each function lists its spare masters, the pins that take each input, and
# pins that move to another tie. An a21oi whose B1 stays low is a NAND2, an
# o21ai whose B1 goes high is a NOR2. The mux2 with A0 left high gives
# "S ? A1 : 1", and with S and A0 on one input it gives an AND2.
set forms {
    nor {{sg13g2_nor2_1 {A B} {}} {sg13g2_o21ai_1 {A1 A2} {B1 hi}}}
    nand {{sg13g2_nand2_1 {A B} {}} {sg13g2_a21oi_1 {A1 A2} {}}}
    aoi {{sg13g2_a21oi_1 {A1 A2 B1} {}}}
    select {{sg13g2_mux2_1 {S A1} {}}}
    and {{sg13g2_mux2_1 {{S A0} A1} {}}}
    buffer {{sg13g2_buf_4 A {}}}
}

# Lane plan
# The inputs key0 to key9, key23 and key24 are the lane's stage 3 key bits,
# and old is the probe flop's present data. The last gate drives the probe
# flop. other_dlci is low for DLCI 0 or 1023, two_octet is high for key
# format 0, and keep is low only when both hold.
set plan {
    zero_0_1 nor {key0 key1}
    zero_2_3 nor {key2 key3}
    zero_4_5 nor {key4 key5}
    zero_6_7 nor {key6 key7}
    zero_8_9 nor {key8 key9}
    not_ones_0_1 nand {key0 key1}
    not_ones_2_3 nand {key2 key3}
    not_ones_4_5 nand {key4 key5}
    not_ones_6_7 nand {key6 key7}
    not_ones_8_9 nand {key8 key9}
    not_zero_0_3 nand {zero_0_1 zero_2_3}
    not_zero_4_7 nand {zero_4_5 zero_6_7}
    zero_0_7 nor {not_zero_0_3 not_zero_4_7}
    ones_0_3 nor {not_ones_0_1 not_ones_2_3}
    ones_4_7 nor {not_ones_4_5 not_ones_6_7}
    not_ones_0_7 nand {ones_0_3 ones_4_7}
    ones_0_9 nor {not_ones_0_7 not_ones_8_9}
    other_dlci aoi {zero_0_7 zero_8_9 ones_0_9}
    two_octet nor {key23 key24}
    keep select {two_octet other_dlci}
    probe and {old keep}
}

# A net that spans more than this goes through a spare buf4. A size-1 spare
# reaches the 1.0 ns edge at about 300 um of route, and the router's detours
# come on top of the span.
set buffer_span 250.0
set fanout_limit 8

set plan_file [open $reports/fix_plan.txt w]

proc take_spare {function target} {
    set best ""
    set best_cost 1e12
    set choice 0
    foreach form [dict get $::forms $function] {
        set master [lindex $form 0]
        foreach inst $::free {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            # Alternative forms cost 20 um, so they stay for the gates
            # that need them
            set cost [expr {[distance $target [inst_place $inst]] + 20.0 * $choice}]
            if {$cost < $best_cost} {
                set best [list $inst $form]
                set best_cost $cost
            }
        }
        incr choice
    }
    if {$best eq ""} {
        error "fix: no free spare for $function near $target"
    }
    set ::free [lsearch -all -inline -not -exact $::free [lindex $best 0]]
    return $best
}

# Spare gates leave the dont_touch that protects them from repair only
# while their pins change
proc reconnect {term net} {
    set inst [$term getInst]
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    if {$net ne "NULL"} {
        $term connect $net
    }
    $inst setDoNotTouch $protected
}

# Half-perimeter of places in um, by the clock builder's item boxes
proc span {places} {
    return [item_span [lmap place $places {list {} [dbu [lindex $place 0]] [dbu [lindex $place 1]]}]]
}

proc form_of {function inst} {
    foreach form [dict get $::forms $function] {
        if {[lindex $form 0] eq [[$inst getMaster] getName]} {
            return $form
        }
    }
    return ""
}

# Summed span of a lane's nets, from the gates' places
proc nets_span {signals} {
    set total 0.0
    foreach signal $signals {
        set spread [list [dict get $::places $signal]]
        if {[dict exists $::users $signal]} {
            foreach user [dict get $::users $signal] {
                lappend spread [dict get $::places $user]
            }
        }
        if {$signal eq "probe"} {
            lappend spread $::probe_place
        }
        set total [expr {$total + [span $spread]}]
    }
    return $total
}

snapshot_routed
global_route -start_incremental

for {set lane 0} {$lane < 2} {incr lane} {
    # Lane inputs
    set sources [dict create]
    foreach bit {0 1 2 3 4 5 6 7 8 9 23 24} {
        set flop [flop_named "s2_key\\\[[expr {27 * $lane + $bit}]\\\]"]
        set term [$flop findITerm Q]
        dict set sources key$bit [list [$term getNet] [term_place $term]]
    }
    set probe [flop_named "u_lane$lane.probe_s4\$"]
    set probe_data [$probe findITerm D]
    dict set sources old [list [$probe_data getNet] [term_place $probe_data]]
    puts "fix: lane $lane probe [$probe getName], data [[$probe_data getNet] getName]"

    # Spares, each gate near its inputs and the last at the probe flop
    set gates [dict create]
    set places [dict create]
    dict for {name source} $sources {
        dict set places $name [lindex $source 1]
    }
    set probe_place [term_place $probe_data]
    foreach {signal function inputs} $plan {
        if {$signal eq "probe"} {
            set target $probe_place
        } else {
            set x 0.0
            set y 0.0
            foreach input $inputs {
                lassign [dict get $places $input] input_x input_y
                set x [expr {$x + $input_x / [llength $inputs]}]
                set y [expr {$y + $input_y / [llength $inputs]}]
            }
            set target [list $x $y]
        }
        lassign [take_spare $function $target] inst form
        dict set gates $signal [list $inst $function $inputs]
        dict set places $signal [inst_place $inst]
    }

    # Moves to free spares and swaps between gates, while the new nets'
    # summed span falls. The gate at the probe flop stays.
    set users [dict create]
    foreach {signal function inputs} $plan {
        foreach input $inputs {
            dict lappend users $input $signal
        }
    }
    set improved 1
    while {$improved} {
        set improved 0
        foreach {signal function inputs} $plan {
            if {$signal eq "probe"} {
                continue
            }
            set inst [lindex [dict get $gates $signal] 0]
            set others [dict create]
            dict for {other gate} $gates {
                if {$other ne $signal && $other ne "probe"} {
                    dict set others [lindex $gate 0] $other
                }
            }
            foreach candidate [concat $free [dict keys $others]] {
                if {[form_of $function $candidate] eq ""} {
                    continue
                }
                set other [expr {[dict exists $others $candidate] ? [dict get $others $candidate] : ""}]
                set nets [concat $inputs [list $signal]]
                if {$other ne ""} {
                    if {[form_of [lindex [dict get $gates $other] 1] $inst] eq ""} {
                        continue
                    }
                    lappend nets {*}[lindex [dict get $gates $other] 2] $other
                }
                set nets [lsort -unique $nets]
                set before [nets_span $nets]
                dict set places $signal [inst_place $candidate]
                if {$other ne ""} {
                    dict set places $other [inst_place $inst]
                }
                if {[nets_span $nets] < $before - 0.5} {
                    dict set gates $signal [lreplace [dict get $gates $signal] 0 0 $candidate]
                    if {$other ne ""} {
                        dict set gates $other [lreplace [dict get $gates $other] 0 0 $inst]
                    } else {
                        set free [lsearch -all -inline -not -exact $free $candidate]
                        lappend free $inst
                    }
                    set inst $candidate
                    set improved 1
                } else {
                    dict set places $signal [inst_place $inst]
                    if {$other ne ""} {
                        dict set places $other [inst_place $candidate]
                    }
                }
            }
        }
    }
    dict for {signal gate} $gates {
        lassign $gate inst function inputs
        dict set gates $signal [list $inst [form_of $function $inst] $inputs]
        lassign [inst_place $inst] x y
        puts $plan_file [format "gate %d %s %s %s %s %.1f %.1f" $lane $signal $function [$inst getName] \
            [[$inst getMaster] getName] $x $y]
    }

    # Loads of every signal, as spare input pins
    set loads [dict create]
    dict for {signal gate} $gates {
        lassign $gate inst form inputs
        foreach input $inputs pins [lindex $form 1] {
            foreach pin $pins {
                dict lappend loads $input [$inst findITerm $pin]
            }
        }
    }

    # Nets of the new gates, buffered where they span too far
    dict for {signal gate} $gates {
        set inst [lindex $gate 0]
        set net [odb::dbNet_create $block fix_lane${lane}_$signal]
        reconnect [output_term $inst] $net
        if {$signal eq "probe"} {
            continue
        }
        set spread [list [inst_place $inst]]
        foreach term [dict get $loads $signal] {
            lappend spread [term_place $term]
        }
        if {[span $spread] > $buffer_span} {
            lassign [take_spare buffer [inst_place $inst]] buffer
            set far [odb::dbNet_create $block fix_lane${lane}_${signal}_buffered]
            reconnect [$buffer findITerm A] $net
            reconnect [output_term $buffer] $far
            lassign [inst_place $buffer] x y
            puts $plan_file [format "buffer %d %s %s span %.1f um %s %.1f %.1f" $lane $signal [$buffer getName] \
                [span $spread] [[$buffer getMaster] getName] $x $y]
            set net $far
        }
        foreach term [dict get $loads $signal] {
            reconnect $term $net
        }
    }

    # Taps on the key nets and the probe's old data net. A tap that would
    # pass the fanout limit, or reach too far, goes through a spare buf4,
    # which also takes over the net's scan data loads, whose shift timing
    # has room for it.
    dict for {name source} $sources {
        lassign $source net place
        set taps [dict get $loads $name]
        set fanout 0
        set scan_loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && $term ne $probe_data} {
                incr fanout
                if {[[$term getMTerm] getName] eq "SCD"} {
                    lappend scan_loads $term
                }
            }
        }
        set spread [list $place]
        foreach term $taps {
            lappend spread [term_place $term]
        }
        if {$fanout + [llength $taps] > $fanout_limit || [span $spread] > $buffer_span} {
            lassign [take_spare buffer $place] buffer
            set far [odb::dbNet_create $block fix_lane${lane}_${name}_buffered]
            reconnect [$buffer findITerm A] $net
            reconnect [output_term $buffer] $far
            if {$fanout + [llength $taps] > $fanout_limit} {
                foreach term $scan_loads {
                    $term disconnect
                    $term connect $far
                }
                if {$fanout + 1 - [llength $scan_loads] > $fanout_limit} {
                    error "fix: [$net getName] has no room for a buffer"
                }
            }
            set net $far
            lassign [inst_place $buffer] x y
            puts $plan_file [format "buffer %d %s %s fanout %d span %.1f um %s %.1f %.1f" $lane $name [$buffer getName] \
                [expr {$fanout + [llength $taps]}] [span $spread] [[$buffer getMaster] getName] $x $y]
        }
        foreach term $taps {
            reconnect $term $net
        }
        puts $plan_file [format "tap %d %s %s %d" $lane $name [[lindex $source 0] getName] [llength $taps]]
    }

    # Ties of the alternative forms
    dict for {signal gate} $gates {
        lassign $gate inst form
        foreach {pin tie} [lindex $form 2] {
            regexp {^(spare_\d+_)} [$inst getName] -> cluster
            set tie_inst [$block findInst ${cluster}tie$tie]
            if {$tie_inst eq "NULL"} {
                error "fix: no tie ${cluster}tie$tie for [$inst getName]"
            }
            reconnect [$inst findITerm $pin] [[output_term $tie_inst] getNet]
        }
    }

    # Probe flop onto the last gate
    $probe_data disconnect
    $probe_data connect [$block findNet fix_lane${lane}_probe]
}
close $plan_file

# Every net whose pins changed loses its wires, and the router redoes it
reroute_touched $reports/fix_congestion.rpt
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        lappend touched [$net getName]
    }
}

# Detailed routing on the rerouted nets. A pin that the router finds
# without an access point (DRT-1231) stops it, even on a net that was not
# touched, so such a net loses its wires too and the router starts again.
proc route_touched {} {
    set arguments [list -or_seed 1 -verbose 1 -output_drc $::reports/fix_drc.rpt]
    for {set attempt 0} {[catch {detailed_route {*}$arguments} message]} {incr attempt} {
        if {$attempt == 2 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error $message
        }
        set split [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        puts "fix: no access point on $pin, [$net getName] routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
route_touched

# Antennas by routing alone
# No diode can be added in metal. A rerouted net that is over the ratio
# loses its wires, the global router puts a jumper to a higher layer near
# the gate where its estimate shows the ratio at a tighter margin, and the
# net is routed again. Violations on nets that the fix did not touch come
# with the start and are only reported.
set rounds 0
while {[check_antennas -report_file $reports/fix_antennas_$rounds.txt] && $rounds < 2} {
    set handle [open $reports/fix_antennas_$rounds.txt]
    set violating {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name] && $name in $touched} {
            lappend violating $name
        }
    }
    close $handle
    if {![llength $violating]} {
        break
    }
    incr rounds
    foreach name $violating {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin [expr {30 * $rounds}]
    route_touched
}
check_antennas -report_file $reports/fix_antennas.txt

# The database and DEF are written first, because extraction drops the
# router's patches
save_stage 9_final
write_def $build/9_final.def
write_verilog -remove_cells $fillers $build/9_final.v
extract_corners $build/9_final
stage_reports fix

set handle [open $reports/fix_runtime.txt w]
puts $handle "fix stage: [expr {[clock seconds] - $started}] s"
close $handle
