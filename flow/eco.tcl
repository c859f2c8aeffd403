# ECO on the routed base: clock fanout, electrical and timing repair on
# sign-off's parasitics, then incremental routing of the touched nets
source flow/common.tcl
set eco $::env(ECO_BUILD)
file mkdir $eco

read_db $build/9_final.odb
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set parasitics $::env(SIGNOFF_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# Every net's pins with their places, to find the nets that the ECO touches
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lassign [$inst getLocation] x y
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return [lsort $pins]
}
set before [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Clock buffers over the kit's fanout limit of 8: a clone of the buffer takes
# the half of the loads on its side
set clones 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {$term ne $output} {
            lassign [$term getAvgXY] found x y
            lappend loads [list $term $x]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 1 $loads]
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
    lassign [$inst getLocation] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    set split [odb::dbNet_create $block [$net getName]_split]
    $split setSigType CLOCK
    [$clone findITerm X] connect $split
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        set term [lindex $load 0]
        $term disconnect
        $term connect $split
    }
}
puts "eco: $clones clock buffers split"

# Repair on sign-off's parasitics; the resizer estimates new nets itself
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# Only new and resized cells move in legalizing
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_masters $name]
        && [dict get $before_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Fillers, detailed route and antenna rounds, as in the base flow
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
set route_args [list -or_seed 1 -verbose 1 -output_drc $reports/eco_route_drc.rpt]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas -report_file $reports/eco_antennas_$rounds.txt] && $rounds < 3} {
    incr rounds
    remove_fillers
    repair_antennas -ratio_margin 30
    filler_placement $fillers
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.txt
check_placement -verbose

write_db $eco/9_eco.odb
write_def $eco/9_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $eco/9_eco.v
