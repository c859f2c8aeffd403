# Spare cells of a later revision against those of its start: master,
# place, orientation, placement status and the net on every pin
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc spares {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set found [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set pins {}
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            lappend pins "[[$term getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]]
    }
    return $found
}

set failures {}
set changed {}
if {[catch {
    set start [spares [setting START_DATABASE]]
    set later [spares [setting LATER_DATABASE]]
    if {[dict size $start] == 0} {
        lappend failures "no spare cells in [setting START_DATABASE]"
    }
    dict for {name cell} $start {
        if {![dict exists $later $name]} {
            lappend failures "spare $name is missing"
        } elseif {[dict get $later $name] ne $cell} {
            lappend changed $name
            lappend failures "spare $name changed: [dict get $later $name] (was $cell)"
        }
    }
} problem]} {
    lappend failures "the check could not run: $problem"
}

set report [open [setting REPORT] w]
puts $report "spares-frozen: start [setting START_DATABASE], later [setting LATER_DATABASE]"
if {[info exists start]} {
    puts $report "spare cells compared: [dict size $start], changed: [llength $changed]"
}
foreach message $failures {
    puts $report "FAIL: $message"
}
if {[llength $failures]} {
    puts $report "spares-frozen: FAIL"
} else {
    puts $report "spares-frozen: passed"
}
close $report
exit [expr {[llength $failures] > 0}]
