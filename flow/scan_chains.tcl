# Scan chains stitched by location, sourced after global placement
#
# The scan flops are cut into eight vertical strips of equal count. Each chain
# climbs the west half of its strip and comes back down the east half, so that
# both of its ends lie near the scan pins on the south edge. Registers of a
# second clock sit between lockup latches in the middle of a chain.

set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# The port at the root of a clock net, traced back through clock gates and buffers
proc clock_root {net} {
    while {1} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [$inst findITerm A]
        }
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        error "scan flop [$inst getName] has no clock from a port"
    }
    dict set domain_of $inst $domain
    lappend flops [list $inst {*}[centre $inst]]
}

# A synchronizer's first stage takes its D from a tie cell or from another
# clock's register. It must feed nothing but its second stage and scan muxes,
# so it never ends a chain or comes before a lockup latch.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    if {[dict exists $::domain_of $source] && [dict get $::domain_of $source] ne [dict get $::domain_of $inst]} {
        return 1
    }
    return 0
}

proc end_off_first_stage {group} {
    for {set index [expr {[llength $group] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $group $index]]} {
            return [concat [lreplace $group $index $index] [list [lindex $group $index]]]
        }
    }
    if {[llength $group]} {
        error "a scan chain group holds only synchronizer first stages"
    }
    return $group
}

# Strips of equal count, west to east
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order [lindex $entry 0]
    }

    # The main clock's registers start and end the chain, so that scan_in and
    # scan_out keep their budgets against it. Other clocks sit in the middle.
    set groups [dict create]
    foreach inst $order {
        dict lappend groups [dict get $domain_of $inst] $inst
    }
    set main [dict get $domain_of [lindex $order 0]]
    dict for {name members} $groups {
        if {[llength $members] > [llength [dict get $groups $main]]} {
            set main $name
        }
    }
    # They join the main clock's run where it passes nearest to them.
    set members [dict get $groups $main]
    set others {}
    dict for {name group} $groups {
        if {$name ne $main} {
            lappend others $group
        }
    }
    set split [expr {[llength $members] / 2}]
    if {[llength $others]} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach inst [concat {*}$others] {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        set nearest ""
        for {set index 1} {$index < [llength $members]} {incr index} {
            lassign [centre [lindex $members $index]] x y
            set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set split $index
            }
        }
    }
    set ordered [list [lrange $members 0 [expr {$split - 1}]] {*}$others [lrange $members $split end]]

    # Every group ends at a lockup latch or at scan_out, which are no scan mux
    # inputs, so none may end on a first stage
    set ordered [lmap group $ordered {end_off_first_stage $group}]
    lappend chains $ordered
}

# Stitching
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set enable_net [[$block findBTerm scan_en] getNet]
set latches 0
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    set length 0
    foreach group [lindex $chains $chain] {
        if {![llength $group]} {
            continue
        }
        set domain [dict get $domain_of [lindex $group 0]]
        if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
            # Lockup latch where the chain changes clock. It opens while the
            # launching clock is low, so the next domain captures the old bit.
            set name scan_lockup_${chain}_$latches
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            lassign [centre $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set high [odb::dbNet_create $block ${name}_reset_b]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            incr latches
        }
        foreach inst $group {
            [$inst findITerm SCD] connect $net
            [$inst findITerm SCE] connect $enable_net
            set output [$inst findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_chain_${chain}_$length]
                $output connect $net
            }
            set previous $inst
            incr length
        }
    }

    # scan_out was tied low in the RTL
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set out_net [odb::dbNet_create $block scan_out_$chain]
    $port connect $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer_$chain]
    lassign [centre $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lappend lengths $length
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chains: [llength $lengths], lengths $lengths, lockup latches $latches"
set handle [open $reports/scan_chains.txt w]
puts $handle "chains $chain_count"
puts $handle "lengths $lengths"
puts $handle "lockup_latches $latches"
puts $handle "spread_pct [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]"
close $handle
