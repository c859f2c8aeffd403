# Timing repair helpers shared by the stages before routing

# repair_timing can string dozens of size-1 buffers in series on a side
# branch and then fail on it: in the release 1.3 trials one chain of 44
# rebuffer cells left -0.77 ns after the clock tree. Buffers named
# rebuffer* that drive one other such buffer and nothing else, in runs of
# min_run or more, are taken out again, and the caller repairs once more.
proc remove_rebuffer_chains {min_run} {
    set block [ord::get_db_block]
    set next [dict create]
    set follows [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} {
            continue
        }
        set out [$inst findITerm X]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            continue
        }
        set net [$out getNet]
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [$term getInst]
            }
        }
        if {[llength $loads] == 1 && ![llength [$net getBTerms]]
            && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set next $name [[lindex $loads 0] getName]
            dict set follows [[lindex $loads 0] getName] 1
        }
    }
    set names {}
    set runs 0
    dict for {name following} $next {
        if {[dict exists $follows $name]} {
            continue
        }
        set run [list $name]
        set current $name
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend run $current
        }
        if {[llength $run] >= $min_run} {
            lappend names {*}$run
            incr runs
        }
    }
    # remove_buffers with no names strips every buffer, the clock tree too
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer chains: $runs runs of $min_run or more, [llength $names] buffers removed"
    return [llength $names]
}
