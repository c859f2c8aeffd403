# Instance list of one stage database for scripts/area_breakdown.py: name,
# master, area (um2), master type, and for a buffer the source that it
# carries, traced back through other buffers (a port as port:NAME, else the
# master of the first cell that is not a buffer). Usage:
#   AREA_DB=<stage.odb> AREA_OUT=<file.tsv> openroad -no_init -exit scripts/area_dump.tcl
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc buffer_source {inst} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                return port:[[lindex $ports 0] getName]
            }
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return $master
        }
    }
    return none
}

set handle [open $::env(AREA_OUT) w]
puts $handle "instance\tmaster\tarea\tkind\tsource"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $scale * [$master getHeight] / $scale}]
    set source -
    if {[string match sg13g2_buf_* [$master getName]]} {
        set source [buffer_source $inst]
    }
    puts $handle "[$inst getName]\t[$master getName]\t[format %.4f $area]\t[$master getType]\t$source"
}
close $handle
