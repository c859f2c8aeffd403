# Utilization of the routed block: standard cells (fillers left out) and
# SRAMs over the core
source flow/common.tcl
read_db $build/9_final.odb
lassign $::env(UTILIZATION_RANGE) low high

set block [ord::get_db_block]
set cells 0.0
set srams 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set srams [expr {$srams + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set utilization [expr {100.0 * ($cells + $srams) / $core_area}]

set report [open $reports/utilization.txt w]
puts $report [format "utilization: %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2, die %.2f x %.2f um)" \
    $utilization $cells $srams $core_area [microns [$die dx]] [microns [$die dy]]]
if {$utilization < $low || $utilization > $high} {
    puts $report [format "utilization: FAIL, %.2f%% is outside %s to %s%%" $utilization $low $high]
    close $report
    exit 1
}
close $report
