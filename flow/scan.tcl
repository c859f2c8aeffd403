# Scan flops in place of plain ones, and their enables on scan_en
#
# This runs ahead of the power grid because scan_replace crashes on IHP once
# the grid is built. The chains are stitched by location after global placement.
source flow/common.tcl
open_stage 2_floorplan

scan_replace

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
    set term [$inst findITerm SCE]
    if {$term eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    $term connect $enable
    incr count
}
puts "scan flops: $count"

save_stage 3_scan
