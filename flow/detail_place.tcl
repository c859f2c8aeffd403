# Electrical repair and detailed placement
source flow/common.tcl
open_stage 5_global

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Tie cells shared by up to eight nearby loads. Most flops here have no
# reset, so RESET_B alone asks for 6,400 ties at one a load. The loads are
# taken from the lowest row up: each group is a load and its nearest free
# loads within 40 um, up to eight, so that groups fill up. In release 1.2
# the loads were cut into 20 um bands and runs along each band, which gave
# 1,417 ties at 5.8 loads each.
proc share_ties {master_name port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach [dbu 40.0]
    set made 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} {
            continue
        }
        set net [[$tie findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        foreach term [$net getITerms] {
            if {[$term getInst] ne $tie} {
                lassign [$term getAvgXY] found x y
                lappend loads [list $term $x $y]
            }
        }
        if {[llength $loads] <= 8} {
            continue
        }
        # Loads in a grid of reach-sized buckets, so that the loads within
        # reach of one lie in its bucket and the eight around it
        set loads [lsort -integer -index 1 $loads]
        set loads [lsort -integer -index 2 $loads]
        set buckets [dict create]
        set index 0
        foreach load $loads {
            lassign $load term x y
            dict lappend buckets [expr {$x / $reach}],[expr {$y / $reach}] $index
            incr index
        }
        set free [lrepeat [llength $loads] 1]
        set groups {}
        for {set seed 0} {$seed < [llength $loads]} {incr seed} {
            if {![lindex $free $seed]} {
                continue
            }
            lassign [lindex $loads $seed] term sx sy
            set bx [expr {$sx / $reach}]
            set by [expr {$sy / $reach}]
            set near {}
            for {set dx -1} {$dx <= 1} {incr dx} {
                for {set dy -1} {$dy <= 1} {incr dy} {
                    set key [expr {$bx + $dx}],[expr {$by + $dy}]
                    if {![dict exists $buckets $key]} {
                        continue
                    }
                    foreach other [dict get $buckets $key] {
                        if {![lindex $free $other]} {
                            continue
                        }
                        lassign [lindex $loads $other] term ox oy
                        set distance [expr {max(abs($ox - $sx), abs($oy - $sy))}]
                        if {$distance <= $reach} {
                            lappend near [list $other $distance $ox $oy]
                        }
                    }
                }
            }
            set near [lsort -integer -index 0 $near]
            set near [lrange [lsort -integer -index 1 $near] 0 7]
            set group {}
            foreach member $near {
                lset free [lindex $member 0] 0
                lappend group [lindex $loads [lindex $member 0]]
            }
            lappend groups $group
        }
        foreach group $groups {
            set x 0
            set y 0
            foreach load $group {
                incr x [lindex $load 1]
                incr y [lindex $load 2]
            }
            incr made
            set name [string map {sg13g2_ {}} $master_name]_share_$made
            set cell [odb::dbInst_create $block $master $name]
            $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $cell setPlacementStatus PLACED
            set shared [odb::dbNet_create $block ${name}_net]
            [$cell findITerm $port] connect $shared
            foreach load $group {
                set term [lindex $load 0]
                $term disconnect
                $term connect $shared
            }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    puts "$master_name: $made shared tie cells"
}
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# Port buffers
# Every switching port meets one buffer at its pin. Timing repair runs
# without buffer removal from here on, so the buffers stay. They start at
# size 2 and repair sizes them up where a wire needs it: at size 4 (release
# 1.2) the worst of them had 1.4 ns of setup slack after the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# SRAM output buffers
# Each SRAM output drives one buffer beside its pin. The macro's weak output
# then sees a few microns of wire, which keeps it inside the 64 fF that its
# view reaches, and the long wire to the read logic gets a driver that
# repair can size. They start at size 2 (size 4 in release 1.2): in trial
# expE, which started them at size 2, the area recovery after the tree took
# 438 of the 576 down to size 1 and none up.
set sram_buffers 0
foreach sram [sram_instances] {
    foreach term [$sram getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        lassign [$term getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name sram_out -net_name sram_out_net
        incr sram_buffers
    }
}
puts "sram output buffers: $sram_buffers"

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement

# Legalizing stretches a few wires past the slew limit: repair once more
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares are fixed before the tree, so that no later stage or ECO moves them
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
puts "spare cells fixed: $spares"

estimate_parasitics -placement

# Cells added since the grid join the supplies
global_connect

report_design_area
save_stage 6_placed

# Placed timing at the slow corner, with scan held off as in the functional mode
set ::flow_scan_free 0
read_constraints
stage_reports placed
