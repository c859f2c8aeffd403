# Libraries, corners and stage database helpers shared by the OpenROAD stages

set top $::env(TOP)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count 8

# Settings that a build may change: the base's values here, and a build's
# own file (FLOW_SETTINGS) read after them. The 125 MHz grade reads
# flow/g125_settings.tcl.
# the transition limit of the build's functional constraints
set ::design_max_slew 1.5
# buffers between the trunk and an SRAM's clock pin, by clock and macro;
# the registers sit three stages below the trunk (flow/clock_build.tcl)
set ::sram_clock_stages {
    core_clk {RM_IHPSG13_1P_512x64_c2_bm_bist 2 RM_IHPSG13_2P_256x16_c2_bm_bist 2}
    qm_clk {RM_IHPSG13_2P_256x16_c2_bm_bist 2}
}
# setup margins of the repair after the tree (placed parasitics) and after
# global routing (its parasitics), in ns
set ::tree_setup_margin 0.1
set ::groute_setup_margin 0.05
# Clock pin edge limit at slow of the post-route clock trim, in ns.
# Sign-off holds clock pins to 150 ps at typical. An edge that the wire
# makes reads about 0.78 of its slow value at typical (173 ps against
# 0.222 ns on a spread leaf of the grade's release-1.5e run), so 0.185 ns
# at slow keeps such an edge near 145 ps.
set ::clock_edge_limit 0.185
# the cell of a useful-skew stage ahead of an early failing leaf, or none
# (flow/clock_build.tcl, delay_failing_leaves)
set ::useful_skew_stage ""
# the register spread that a useful-skew stage may reach, in ns
set ::useful_skew_spread 0.25
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# Kit views, the flow platform ahead of the PDK's SRAM folder
proc kit_view {name folder suffix} {
    foreach base [list $::platform/$folder $::sram_views/$folder] {
        set path $base/$name$suffix
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $folder view for $name"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef [kit_view $master lef .lef]
}

# Corners: stdcell view, SRAM view. The hand-off views are written with one
# corner loaded (FLOW_CORNERS), because with several the fast view takes the
# slow clock-to-output.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}

# The 1P SRAM views give their outputs a max_capacitance of 6.4e-14 in pF units,
# which stops the resizer (RSZ-0169). The flow reads run-time copies with
# 0.064 pF, the value the figure was meant to be.
proc macro_lib {master corner} {
    set source [kit_view $master lib _$corner.lib]
    file mkdir $::build/kit
    set copy $::build/kit/[file tail $source]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
        set handle [open $source]
        set text [read $handle]
        close $handle
        regsub -all {max_capacitance(\s*):(\s*)"6\.4e-14"} $text {max_capacitance\1:\2"0.064"} text
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
    }
    return $copy
}

define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view macro_view
    read_liberty -corner $corner $platform/lib/$cell_view.lib
    foreach master $macro_masters {
        read_liberty -corner $corner [macro_lib $master $macro_view]
    }
}

# The flow leaves scan_en and test_mode free, so shift paths get hold repair too
set ::flow_scan_free 1

# Port budgets count from the mean register clock arrival once the tree
# exists, so stages after it read the SDC with clock_tree_built set. A session
# reads it at most once after the tree, because OpenSTA cannot replace an input
# delay that has a reference pin.
set ::clock_tree_built 0

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Wire RC as sign-off times it: the kit's extraction rules at nominal, with
# capacitance 12% up at the slow corner and 12% down at the fast one. The
# estimates take the platform's per-layer fit scaled the same way, and the
# kit's via resistance (the platform's file has a tenth of it).
set rc_scale {slow 1.12 typ 1.0 fast 0.88}
set layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_corner_rc {} {
    foreach corner $::corners {
        set scale [dict get $::rc_scale $corner]
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via ohms} $::via_ohms {
            if {$via ne "Cont"} {
                set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
            }
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}

# Extracted parasitics of a routed stage, as sign-off makes them: one
# extraction at nominal with the kit's via resistance, whose capacitance unit
# is then scaled for each corner. Every corner's SPEF is written, and the
# loaded ones are read.
proc extract_corners {prefix} {
    foreach {layer ohms} $::via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $prefix.spef
    set handle [open $prefix.spef]
    set text [read $handle]
    close $handle
    dict for {corner scale} $::rc_scale {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        set handle [open ${prefix}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        if {$corner in $::corners} {
            read_spef -corner $corner ${prefix}_$corner.spef
        }
    }
}

proc open_stage {name {tree 0}} {
    read_db $::build/$name.odb
    # Clock gates come from the RTL alone, and repair keeps to the cells
    # that synthesis may use
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
    set ::clock_tree_built $tree
    read_constraints
    set_corner_rc
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_masters} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Slack summary and worst paths of a stage, setup at slow and hold at fast
proc stage_reports {prefix} {
    set handle [open $::reports/${prefix}_timing.txt w]
    puts $handle "wns [sta::worst_slack -max -corner slow]"
    puts $handle "tns [sta::total_negative_slack -max -corner slow]"
    puts $handle "hold_wns [sta::worst_slack -min -corner fast]"
    puts $handle "hold_tns [sta::total_negative_slack -min -corner fast]"
    close $handle
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $::reports/${prefix}_paths.txt
    report_checks -corner fast -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 3 > $::reports/${prefix}_hold_paths.txt
    report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $::reports/${prefix}_endpoints.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${prefix}_electrical.txt
}
