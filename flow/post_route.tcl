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

# Setup is first repaired by sizing alone. A resized cell keeps its nets'
# extracted parasitics, while a pin swap or a new buffer leaves its nets with
# none, so that the resizer times them as ideal: in the first build with the
# second clock balance it read +0.082 ns on a path that came out at
# -0.004 ns. The margin is 100 ps, because nets that are routed again came
# out up to 20 ps slower. The hold margin of 30 ps covers the 20 ps that the
# production stepping adds, so that its ECO has little hold to mend.
repair_routed post_route 0.1 0.03 1

save_stage 9_post
