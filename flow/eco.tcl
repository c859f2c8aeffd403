# Production stepping ECO on the routed base, in two repair rounds with an
# extraction between them, each in a session of its own. Nets that a round
# touches are routed again, and only the next extraction shows their edges.
set eco $::env(ECO_BUILD)
if {[info exists ::env(ECO_ROUND)]} {
    source flow/eco_round.tcl
} else {
    file mkdir $eco/logs
    set base $::env(BUILD)
    foreach step {1 extract 2} {
        if {$step eq "extract"} {
            set ::env(BUILD) $eco
            set ::env(STAGE) 9_eco1
            set script flow/extract.tcl
        } else {
            set ::env(BUILD) $base
            set ::env(ECO_ROUND) $step
            set script flow/eco_round.tcl
        }
        exec openroad -no_init -exit -log $eco/logs/eco_$step.log $script > /dev/null
        unset -nocomplain ::env(ECO_ROUND)
    }
}
