# SRAM pin diodes, global routing, repair on routed parasitics and antennas
source flow/common.tcl
source flow/repair.tcl
open_stage 7_cts 1

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Metal4 and Metal5 keep 10% of their tracks back, not 15%: on the outline of
# release 1.3 the first global route ended with 42 overflow at 15% (run
# release9), where the nets of each lower bank channel leave it between the
# bitmaps and bank 2, and with 0 at 10% on the same tree-stage database.
# Both layers are under a fifth used.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.10

# SRAM pin diodes
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see the
# gates behind their inputs. Every net into an SRAM input gets a diode beside
# the pin, and every gate that an SRAM output drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    incr diodes
    set cell [odb::dbInst_create $block $diode sram_diode_$diodes]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
}
# A tie cell's output is a diffusion, so tied pins need no diode
proc tie_driven {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach sram [sram_instances] {
    foreach term [$sram getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [$term getAvgXY] found x y
        if {[$term isInputSignal] && ![tie_driven $net]} {
            add_diode $net $x $y
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] ne $sram && [$load isInputSignal]} {
                    lassign [$load getAvgXY] found x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "sram pin diodes: $diodes"
detailed_placement
global_connect

# Global route
global_route -congestion_iterations 100 \
    -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set handle [open $reports/groute_before_repair.txt w]
puts $handle "wns [sta::worst_slack -max -corner slow]"
puts $handle "tns [sta::total_negative_slack -max -corner slow]"
puts $handle "hold_wns [sta::worst_slack -min -corner fast]"
close $handle

# Repair on global-route parasitics
repair_design_held 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::groute_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
if {[remove_rebuffer_chains 4]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::groute_setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}
repair_hold_held -hold_margin 0.05 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# Antennas on the routed guides
repair_antennas -iterations 5 -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
save_stage 8_groute

stage_reports groute
