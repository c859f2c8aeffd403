# Synthesis: flat netlist on the slow corner's cells, register names kept
yosys -import

set top $::env(TOP)
set out $::env(BUILD)
set reports $::env(BUILD)/reports
file mkdir $reports
set cell_lib $::env(CELL_LIB_SLOW)
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}

# Cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -lib $lib
}

read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

synth -top $top -flatten -noabc
chformal -remove
delete t:\$print

# Flops named after their registers, one bit each
splitnets
yosys rename -wire t:*DFF*
opt -purge

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
techmap -map $::env(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# The area script maps for delay on this kit and gave faster logic than the
# speed script at 115 MHz. A build may name another of the flow's scripts
# (SYNTH_ABC_SCRIPT): the 125 MHz grade takes the speed script.
set abc_script abc_area.script
if {[info exists ::env(SYNTH_ABC_SCRIPT)] && $::env(SYNTH_ABC_SCRIPT) ne ""} {
    set abc_script $::env(SYNTH_ABC_SCRIPT)
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/$abc_script -liberty $cell_lib {*}$dont_use_args \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $reports/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $::env(MACRO_LIBS_SLOW) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Cell counts, with and without buffers and ties
set counts [dict create all 0 buffers 0 ties 0 macros 0 flops 0]
set handle [open $reports/synth_stat.txt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s+(\d+)\s+\S+\s+((sg13g2|RM_IHPSG13)_\w+)} $line -> count cell]} {
        continue
    }
    dict incr counts all $count
    if {[string match sg13g2_buf_* $cell]} {
        dict incr counts buffers $count
    } elseif {[string match sg13g2_tie* $cell]} {
        dict incr counts ties $count
    } elseif {[string match RM_* $cell]} {
        dict incr counts macros $count
    } elseif {[string match sg13g2_*df* $cell]} {
        dict incr counts flops $count
    }
}
close $handle
set handle [open $reports/synth_cells.txt w]
puts $handle "synth_cells [dict get $counts all]"
puts $handle "logic_cells [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]"
dict for {kind count} $counts {
    if {$kind ne "all"} {
        puts $handle "$kind $count"
    }
}
close $handle
