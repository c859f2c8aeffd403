# Libraries, corners and stage database helpers shared by the OpenROAD stages

set top $::env(TOP)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count 8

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

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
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

foreach master $macro_masters {
    read_liberty -corner slow [macro_lib $master slow_1p08V_125C]
    read_liberty -corner fast [macro_lib $master fast_1p32V_m55C]
}

# The flow leaves scan_en and test_mode free, so shift paths get hold repair too
set ::flow_scan_free 1

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
}

proc open_stage {name} {
    read_db $::build/$name.odb
    read_constraints
    source $::platform/setRC.tcl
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
