# Second repair of the base on parasitics extracted after the first: setup by
# sizing alone, to the same margin, and hold, then incremental routing of
# what it touched. The first round's new buffers were timed without wire;
# here every net carries its routed parasitics.
source flow/common.tcl
source flow/incremental.tcl
open_routed 9_post
stage_reports post_size_before
repair_routed_sizing post_size 0.1 0.01
save_stage 9_size
