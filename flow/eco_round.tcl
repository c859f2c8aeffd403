# One round of the production stepping ECO (ECO_ROUND 1 or 2): the revised
# hold uncertainty and transition limit, mended by added buffers and resized
# cells alone
source flow/common.tcl
source flow/incremental.tcl
set eco $::env(ECO_BUILD)
set round $::env(ECO_ROUND)
set reports $eco/reports
file mkdir $reports

if {$round == 1} {
    read_db $build/9_final.odb
    set parasitics $build/9_final
} else {
    read_db $eco/9_eco1.odb
    set parasitics $eco/9_eco1
}

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set ::clock_tree_built 1
read_constraints
set_corner_rc
foreach corner $corners {
    read_spef -corner $corner ${parasitics}_$corner.spef
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
stage_reports eco${round}_before

# The clock tree is frozen, so its buffers keep their masters. The clock
# gates have one size, and a dont_touch on them would stop the buffering of
# the scan enable net that reaches their SCE pins (RSZ-3006).
set_dont_touch [get_cells {clkroot* clktrunk* clkg_* clkleaf* clkfree* clkdeep* clksram* clkbuf*}]

# Setup keeps 20 ps, and hold gets 10 ps over the new 60 ps uncertainty
repair_routed eco$round 0.02 0.01

set build $eco
if {$round == 1} {
    save_stage 9_eco1
} else {
    save_stage 9_final
    write_def $eco/9_final.def
    write_verilog -remove_cells $fillers $eco/9_final.v
    extract_corners $eco/9_final
    stage_reports eco_after
}
