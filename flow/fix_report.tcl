# Record of the fix revision against the eco database that it starts from
set role $::env(ROLE)

# One database, eco or fix, at one corner
if {$role ne "record"} {
    source flow/common.tcl
    set corner [lindex $corners 0]
    set database [expr {$role eq "eco" ? $::env(FIX_START) : $build}]
    read_db $database/9_final.odb
    set ::clock_tree_built 1
    read_constraints
    set_corner_rc
    read_spef -corner $corner $database/9_final_$corner.spef
    set block [ord::get_db_block]
    set handle [open $reports/fix_record_${role}_$corner.tsv w]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    proc flop_named {prefix} {
        foreach inst $::flops {
            if {[string first $prefix [$inst getName]] == 0} {
                return [$inst getName]
            }
        }
        error "fix report: no flop named $prefix*"
    }

    proc worst {pins property} {
        set slack ""
        foreach pin $pins {
            set value [get_property $pin $property]
            if {$value ne "" && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        return [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
    }

    for {set lane 0} {$lane < 2} {incr lane} {
        # Key flops to the probe flop
        set keys {}
        foreach bit {0 1 2 3 4 5 6 7 8 9 23 24} {
            lappend keys [get_cells [flop_named "s2_key\\\[[expr {27 * $lane + $bit}]\\\]"]]
        }
        set probe_data [get_pins [flop_named "u_lane$lane.probe_s4\$"]/D]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from $keys -to $probe_data -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            set slack [expr {[llength $ends] ? [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]] : "none"}]
            puts $handle "path\tlane $lane key to probe_s4/D\t$check\t$slack"
        }
        puts $handle "path\tlane $lane any to probe_s4/D\tsetup\t[worst $probe_data slack_max]"
        puts $handle "path\tlane $lane any to probe_s4/D\thold\t[worst $probe_data slack_min]"

        # Key nets, whose loads the fix adds to
        foreach key $keys {
            set net [get_nets -of_objects [get_pins -of_objects $key -filter "direction == output"]]
            set edge 0.0
            foreach pin [get_pins -of_objects $net] {
                set edge [expr {max($edge, [get_property $pin slew_max])}]
            }
            puts $handle [format "key\t%s\t%.2f\t%.3f" [get_full_name $net] [expr {[$net capacitance $corner max] * 1e15}] $edge]
        }

        # Bank address and enable pins
        for {set bank 0} {$bank < 4} {incr bank} {
            foreach group {A_ADDR A_MEN A_REN A_WEN} {
                set pins [get_pins u_lane$lane.u_bank$bank.u_sram/$group*]
                puts $handle "pin\tlane $lane bank $bank $group\tsetup\t[worst $pins slack_max]"
                puts $handle "pin\tlane $lane bank $bank $group\thold\t[worst $pins slack_min]"
            }
        }
    }

    # Wires, the spares taken and their nets
    if {$corner eq "slow"} {
        report_wire_length -net * -detailed_route -file $reports/fix_wires_$role.csv
    }
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]
                && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                set net [get_nets [[$term getNet] getName]]
                set edge 0.0
                foreach pin [get_pins -of_objects $net] {
                    set edge [expr {max($edge, [get_property $pin slew_max])}]
                }
                puts $handle [format "spare\t%s\t%s\t%.2f\t%.2f\t%s\t%.2f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
                    [microns $x] [microns $y] [get_full_name $net] [expr {[$net capacitance $corner max] * 1e15}] $edge]
            }
        }
    }
    close $handle
} else {
    # The record from the four measurements
    set reports $::env(BUILD)/reports

    proc rows {name} {
        set path $::reports/$name
        if {![file exists $path]} {
            error "fix report: no $path"
        }
        set handle [open $path]
        set text [read -nonewline $handle]
        close $handle
        return [split $text "\n"]
    }

    proc measured {role corner} {
        set found [dict create]
        foreach line [rows fix_record_${role}_$corner.tsv] {
            set fields [split $line "\t"]
            dict set found [lrange $fields 0 end-1] [lindex $fields end]
            dict set found [lrange $fields 0 1] [lrange $fields 2 end]
        }
        return $found
    }

    proc wires {role} {
        set lengths [dict create]
        foreach line [lrange [rows fix_wires_$role.csv] 1 end] {
            dict set lengths [lindex $line 1] [lindex $line 2]
        }
        return $lengths
    }

    set parts [dict create]
    foreach role {eco fix} {
        foreach corner {slow fast} {
            dict set parts $role $corner [measured $role $corner]
        }
    }
    set before [wires eco]
    set after [wires fix]

    set handle [open $reports/fix_record.txt w]
    puts $handle "Fix revision record"
    puts $handle ""
    puts $handle [lindex [rows fix_runtime.txt] 0]

    # Spares
    set spares {}
    foreach line [rows fix_record_fix_slow.tsv] {
        if {[string match "spare\t*" $line]} {
            lappend spares [lrange [split $line "\t"] 1 end]
        }
    }
    puts $handle ""
    puts $handle "Spares taken: [llength $spares]"
    puts $handle [format "%-22s %-16s %9s %9s  %-34s %8s %8s %7s" spare master x_um y_um net length_um load_fF edge_ns]
    foreach spare [lsort -index 4 $spares] {
        lassign $spare name master x y net load edge
        set length [expr {[dict exists $after $net] ? [dict get $after $net] : "unrouted"}]
        puts $handle [format "%-22s %-16s %9s %9s  %-34s %8s %8s %7s" $name $master $x $y $net $length $load $edge]
    }

    # Antennas after the fix
    set violations {}
    foreach line [rows fix_antennas.txt] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            lappend violations $net
        }
    }
    puts $handle ""
    puts $handle "Antenna violations after the fix: [llength $violations] $violations"

    # Routing
    set rerouted {}
    set added 0.0
    dict for {net length} $after {
        set old [expr {[dict exists $before $net] ? [dict get $before $net] : 0.0}]
        if {$old != $length} {
            lappend rerouted [list $net $old $length]
        }
        set added [expr {$added + $length}]
    }
    dict for {net length} $before {
        set added [expr {$added - $length}]
        if {![dict exists $after $net]} {
            lappend rerouted [list $net $length 0.0]
        }
    }
    puts $handle ""
    puts $handle [format "Nets rerouted: %d, routed wire added: %.1f um" [llength $rerouted] $added]
    puts $handle [format "%-40s %10s %10s" net before_um after_um]
    foreach net [lsort -index 0 $rerouted] {
        puts $handle [format "%-40s %10.1f %10.1f" {*}$net]
    }

    # Key nets
    puts $handle ""
    puts $handle "Key nets at slow, load (fF) and edge (ns)"
    puts $handle [format "%-20s %9s %9s %9s %9s" net load_eco edge_eco load_fix edge_fix]
    foreach line [rows fix_record_fix_slow.tsv] {
        if {[string match "key\t*" $line]} {
            set net [lindex [split $line "\t"] 1]
            set old [dict get $parts eco slow [list key $net]]
            set new [dict get $parts fix slow [list key $net]]
            puts $handle [format "%-20s %9s %9s %9s %9s" $net {*}$old {*}$new]
        }
    }

    # Slack before and after
    foreach {kind title} {path "New paths, worst slack (ns)" pin "Bank address and enable pins, worst slack (ns)"} {
        puts $handle ""
        puts $handle $title
        puts $handle [format "%-36s %-6s %10s %10s %10s %10s" item check eco_slow fix_slow eco_fast fix_fast]
        foreach line [rows fix_record_fix_slow.tsv] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] ne $kind} {
                continue
            }
            set key [lrange $fields 0 2]
            set values {}
            foreach corner {slow fast} {
                foreach role {eco fix} {
                    lappend values [dict get $parts $role $corner $key]
                }
            }
            puts $handle [format "%-36s %-6s %10s %10s %10s %10s" [lindex $fields 1] [lindex $fields 2] {*}$values]
        }
    }
    close $handle
    puts "fix report: $reports/fix_record.txt"
}
