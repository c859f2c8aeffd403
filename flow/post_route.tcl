# Last timing repair of the base on extracted parasitics, and incremental
# routing of what it touched
source flow/common.tcl
source flow/incremental.tcl
open_stage 9_clock 1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

foreach corner $corners {
    read_spef -corner $corner $build/9_clock_$corner.spef
}
stage_reports post_route_before

# The resizer estimates the nets that it makes, and the nets that are routed
# again came out up to 20 ps slower on one path (the first trial of the
# second clock balance, 50 ps of margin, -0.004 ns after routing), so setup
# is repaired to 100 ps. The hold margin of 30 ps covers the 20 ps that the
# production stepping adds, so that its ECO has little hold to mend.
repair_routed post_route 0.1 0.03

save_stage 9_post
