# Boxes of a stage's SRAMs, cells and spare cells, used or not, for
# scripts/layout_png.py
source flow/common.tcl
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set handle [open $::env(BOXES) w]
set die [$block getDieArea]
puts $handle "die\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]]} {
        continue
    }
    set kind cell
    if {[$master isBlock]} {
        set kind sram
    } elseif {[string match spare_* [$inst getName]]} {
        set kind spare
        foreach term [$inst getITerms] {
            # a tie's net and a flop's own state net are the spare's own
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match spare_* [[$term getNet] getName]]} {
                set kind used
            }
        }
    }
    set box [$inst getBBox]
    puts $handle "$kind\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
}
close $handle
