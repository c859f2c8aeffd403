# Floorplan: outline, tracks, SRAM placement, keep-outs and pins
source flow/common.tcl

read_verilog $build/1_synth.v
link_design $top
read_constraints

# Outline of release 1.3
# The core holds the routed cell area expected of release 1.3 and the SRAMs
# at 50% utilization, in a die 1.6 wide to 1 deep with the margins, rounded
# up to whole sites and rows. The cell area is that of trial expH at global
# route on the outline of release 1.2 (695,881 um2), plus the clock buffers
# that its area recovery sized down and the release keeps (1,228 um2), plus
# release 1.2's growth from global route to the routed base (2,749 um2):
# doc/plan.rst, "Outline of release 1.3". Releases 1.0 to 1.2 used the
# routed cells of the RTL-freeze pass, 768,799 um2.
set cell_area 699858.0
set utilization 0.50
set aspect 1.6
set core_margin_x 15.36
set core_margin_y 15.12
set row_height 3.78
set site_width 0.48
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $macro_masters} {
        set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set b [expr {-2 * $core_margin_x - 2 * $aspect * $core_margin_y}]
set c [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {$row_height * ceil(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_width [expr {$site_width * ceil($core_area / $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.4g um2, aspect %.3f)" \
    $sram_area $core_width $core_height $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# The platform's tracks miss the cell grid, so every signal layer gets the site pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# ABC's buffers go before placement, and repair puts back what the wires need
remove_buffers

# SRAM placement
#
# Each lookup lane's banks form a column on its flank, in two face-to-face
# pairs. All SRAM pins lie on one long edge, at the bottom in R0, so the upper
# bank of a pair stays R0 and the lower one is mirrored (MX) to face it across
# a shared channel. Lookup lane 1 is lane 0 mirrored about the vertical centre.
# The bitmaps pair up the same way at the south end of the central corridor.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set halo 10.0
set bank_channel 200.0
set bitmap_channel 80.0
set corridor_gap 60.0

proc snap {value origin pitch} {
    return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc mirrored {orient} {
    return [dict get {R0 MY MX R180} $orient]
}

# Positions are lane 0's, from the south, and lane 1 takes their mirror image
proc place_sram {inst lane x y orient} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    if {$lane == 1} {
        set x [expr {$::core_x0 + $::core_x1 - $x - $width}]
        set orient [mirrored $orient]
    }
    set x [snap_down $x $::core_x0 $::site_width]
    set y [snap $y $::core_y0 $::row_height]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Bank and bitmap sizes from their masters
set srams [dict create]
foreach inst [sram_instances] {
    dict set srams [$inst getName] $inst
}
set bank_master [[dict get $srams u_lane0.u_bank0.u_sram] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bitmap_master [[dict get $srams u_lane0.u_bitmap_fwd.u_sram] getMaster]
set bitmap_height [microns [$bitmap_master getHeight]]

set bank_y [dict create]
dict set bank_y 3 [list $core_y0 MX]
dict set bank_y 2 [list [expr {$core_y0 + $bank_height + $bank_channel}] R0]
dict set bank_y 1 [list [expr {[lindex [dict get $bank_y 2] 0] + $bank_height + 2 * $halo}] MX]
dict set bank_y 0 [list [expr {[lindex [dict get $bank_y 1] 0] + $bank_height + $bank_channel}] R0]

set bitmap_x [expr {$core_x0 + $bank_width + $corridor_gap}]
set bitmap_y [dict create fwd [list $core_y0 MX] rev [list [expr {$core_y0 + $bitmap_height + $bitmap_channel}] R0]]

foreach inst [sram_instances] {
    set name [$inst getName]
    if {[regexp {u_lane(\d).*u_bank(\d)} $name -> lane bank]} {
        lassign [dict get $bank_y $bank] y orient
        place_sram $inst $lane $core_x0 $y $orient
    } elseif {[regexp {u_lane(\d).*u_bitmap_(fwd|rev)} $name -> lane copy]} {
        lassign [dict get $bitmap_y $copy] y orient
        place_sram $inst $lane $bitmap_x $y $orient
    } else {
        error "SRAM $name belongs to no known lane position"
    }
}

# Each channel carries about 400 SRAM nets out to the lane logic. A soft
# blockage keeps global placement out of it, so that its tracks stay free for
# them, while repair and legalizing may still put cells there.
proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel_pairs {}
foreach lane {0 1} {
    lappend channel_pairs [list u_lane$lane.u_bank3.u_sram u_lane$lane.u_bank2.u_sram]
    lappend channel_pairs [list u_lane$lane.u_bank1.u_sram u_lane$lane.u_bank0.u_sram]
    lappend channel_pairs [list u_lane$lane.u_bitmap_fwd.u_sram u_lane$lane.u_bitmap_rev.u_sram]
}
foreach pair $channel_pairs {
    lassign $pair lower upper
    lassign [inst_box [dict get $srams $lower]] x0 y0 x1 y1
    lassign [inst_box [dict get $srams $upper]] u0 v0 u1 v1
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
    $blockage setSoft
}

# Rows stop a halo short of every SRAM, which is the keep-out (the kit has no tap cells)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
#
# North, west to east: byte lanes 0 to 8 (each lane's input byte and marks,
# then its output byte and marks), the word controls and core_clk, byte lanes
# 9 to 15, then the descriptors. Each side of core_clk gets its own pitch so
# that core_clk sits exactly at the centre of the edge.
proc byte_lane {lane} {
    set pins {}
    foreach side {in out} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend pins "${side}_data\[[expr {8 * $lane + $bit}]\]"
        }
        foreach mark {lane_valid sof eof} {
            lappend pins "${side}_${mark}\[$lane\]"
        }
    }
    return $pins
}

proc bus {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

set north_west {}
for {set lane 0} {$lane <= 8} {incr lane} {
    lappend north_west {*}[byte_lane $lane]
}
lappend north_west in_valid {*}[bus in_port 3] {*}[bus in_fcs_next 2] core_rst_n
set north_east [list out_valid {*}[bus out_port 3]]
for {set lane 9} {$lane <= 15} {incr lane} {
    lappend north_east {*}[byte_lane $lane]
}
foreach channel {desc0 desc1} {
    lappend north_east ${channel}_valid {*}[bus ${channel}_port 2] {*}[bus ${channel}_queue 12] \
        {*}[bus ${channel}_class 3] ${channel}_miss
}

set pin_end_margin 20.0
set centre [expr {$die_width / 2}]
set west_pitch [expr {($centre - $pin_end_margin) / [llength $north_west]}]
set east_pitch [expr {($centre - $pin_end_margin) / [llength $north_east]}]

proc place_edge_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
}

set index [llength $north_west]
foreach name $north_west {
    place_edge_pin $name Metal2 [snap [expr {$centre - $index * $west_pitch}] 0 $site_width] $die_height
    incr index -1
}
place_edge_pin core_clk Metal2 $centre $die_height
set index 1
foreach name $north_east {
    place_edge_pin $name Metal2 [snap [expr {$centre + $index * $east_pitch}] 0 $site_width] $die_height
    incr index
}

# East: the congestion bus enters at the channel between lane 1's lower banks
set east_pins [list qm_cong_set {*}[bus qm_cong_queue 12] qm_cong_valid qm_cong_ready qm_rst_n qm_clk]
set east_pitch 4.2
set east_y [expr {$core_y0 + $bank_height + $bank_channel / 2 - $east_pitch * ([llength $east_pins] - 1) / 2}]
foreach name $east_pins {
    place_edge_pin $name Metal3 $die_width [snap $east_y 0 0.42]
    set east_y [expr {$east_y + $east_pitch}]
}

# South: scan pins in the gap between the two lanes' bitmaps
set south_pins [list scan_en test_mode {*}[bus scan_in 8] {*}[bus scan_out 8]]
set south_pitch 3.84
set south_x [expr {$centre - $south_pitch * ([llength $south_pins] - 1) / 2}]
foreach name $south_pins {
    place_edge_pin $name Metal2 [snap $south_x 0 $site_width] 0
    set south_x [expr {$south_x + $south_pitch}]
}

report_design_area
save_stage 2_floorplan
