# Last timing repair of the base on extracted parasitics, and incremental
# routing of what it touched
source flow/common.tcl
source flow/incremental.tcl
open_routed 9_clock
stage_reports post_route_before

# Setup is first repaired by sizing alone. A resized cell keeps its nets'
# extracted parasitics, while a pin swap or a new buffer leaves its nets with
# none, so that the resizer times them as ideal: in the first build with the
# second clock balance it read +0.082 ns on a path that came out at
# -0.004 ns. The margin is 100 ps, because nets that are routed again came
# out up to 20 ps slower. The hold margin of 10 ps covers what rerouting
# moves hold by: in release-1.1 the repair read +0.030 ns and the final
# extraction +0.030 ns. The production stepping's extra 20 ps is its ECO's.
repair_routed post_route 0.1 0.01 1

save_stage 9_post
