# Electrical repair and detailed placement
source flow/common.tcl
open_stage 5_global

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Tie cells shared by up to eight nearby loads. Most flops here have no
# reset, so RESET_B alone asks for 6,400 ties at one a load.
proc share_ties {master_name port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set reach [dbu 40.0]
    set band [dbu 20.0]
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
                lappend loads [list $term [expr {$y / $band}] $x $y]
            }
        }
        if {[llength $loads] <= 8} {
            continue
        }
        set loads [lsort -integer -index 2 $loads]
        set loads [lsort -integer -index 1 $loads]
        set groups {}
        set group {}
        foreach load $loads {
            if {[llength $group] == 8 || ([llength $group] &&
                (abs([lindex $load 2] - [lindex $group 0 2]) > $reach || abs([lindex $load 3] - [lindex $group 0 3]) > $reach))} {
                lappend groups $group
                set group {}
            }
            lappend group $load
        }
        lappend groups $group
        foreach group $groups {
            set x 0
            set y 0
            foreach load $group {
                incr x [lindex $load 2]
                incr y [lindex $load 3]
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
# without buffer removal from here on, so the buffers stay.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# SRAM output buffers
# Each SRAM output drives one buffer beside its pin. The macro's weak output
# then sees a few microns of wire, which keeps it inside the 64 fF that its
# view reaches, and the long wire to the read logic gets a driver that
# repair can size.
set sram_buffers 0
foreach sram [sram_instances] {
    foreach term [$sram getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        lassign [$term getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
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

estimate_parasitics -placement

# Cells added since the grid join the supplies
global_connect

report_design_area
save_stage 6_placed

# Placed timing at the slow corner, with scan held off as in the functional mode
set ::flow_scan_free 0
read_constraints
stage_reports placed
