# Power grid: Metal1 rails, Metal5 and TopMetal1 stripes, Metal5 straps over the SRAMs
source flow/common.tcl
open_stage 3_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal1 stripes are the block's supply pins, and TopMetal2 is
# left to the chip. The rails join the TopMetal1 stripes through via stacks,
# because Metal5 runs parallel to them. At this Metal5 offset the stacks stay
# free, while stripes on a row boundary left the rows around them unconnected
# (PDN-0178).
#
# The rows between a bitmap and its bank column are 40 um wide, and the
# TopMetal1 stripes of one net are 50.4 um apart, so a stripe phase can leave
# those rails without a stripe of one net (PDN-0179 on the outline of release
# 1.3 at the offset of 12.6 um). The offset is therefore the first, from
# 12.6 um outwards in steps of 1.26 um, at which every rail reaches both nets.
proc define_grids {offset} {
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 20.79
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset $offset
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}

    # SRAM grid. The supply pins VDD!, VDDARRAY! and VSS! run upright on
    # Metal4, and VDD! covers only the bottom fifth of the macro, so the
    # Metal5 straps are close enough to cross both VDD! and VDDARRAY! in
    # every orientation.
    define_pdn_grid -name sram -macro -cells $::macro_masters -voltage_domains CORE -halo 2.0 -grid_over_boundary
    add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 4.0 -spacing 5.3
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

set grid_offset ""
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16 17 -17 18 -18 19 -19 20} {
    set offset [format %.2f [expr {12.6 + 1.26 * $step}]]
    define_grids $offset
    if {![catch {pdngen} message]} {
        set grid_offset $offset
        break
    }
    puts "pdn: TopMetal1 offset $offset um fails: $message"
    pdngen -ripup
    pdngen -reset
}
if {$grid_offset eq ""} {
    error "pdn: no TopMetal1 offset connects every rail"
}
puts "pdn: TopMetal1 stripe offset $grid_offset um"

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 4_pdn
