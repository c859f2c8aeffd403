# Global placement, then the scan chains by location
source flow/common.tcl
open_stage 4_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -density 0.6 -timing_driven

# The scan enable's tree is built once, by the electrical repair after
# detailed placement: the flow leaves scan_en untimed, so only its fanout and
# edges matter. The timing-driven repair inside global placement builds one
# at an overflow of 0.63, and the repair after placement then added as many
# buffers again where spreading had stretched its wires (release-1.2 base:
# 1,212 and 1,161 buffers). Its buffers are taken out here.
proc fanout_buffers {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            lappend found [$inst getName]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[fanout_buffers [$output getNet]]
            }
        }
    }
    return $found
}
set scan_en_buffers [fanout_buffers [[[ord::get_db_block] findBTerm scan_en] getNet]]
# remove_buffers with no names strips every buffer
if {[llength $scan_en_buffers]} {
    remove_buffers {*}$scan_en_buffers
}
puts "scan enable buffers removed: [llength $scan_en_buffers]"

# Spares join the chains with the other flops
source flow/spares.tcl
source flow/scan_chains.tcl

estimate_parasitics -placement

# Cells added since the grid join the supplies
global_connect

report_design_area
save_stage 5_global
