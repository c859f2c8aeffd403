# Flow settings of the 125 MHz speed grade, read by flow/common.tcl after the
# base's values. The period and margins come from constraints/g125_func.sdc.

# constraints/g125_func.sdc takes the production limit of 1.0 ns
set ::design_max_slew 1.0

# Useful skew where a path family ends early: after the tree stage's setup
# repair, a leaf whose registers still end paths under the 0.1 ns margin
# gets a size-4 stage ahead of it, if its registers launch with room for it
# and its latest register stays within 0.25 ns of the earliest, under the
# 0.30 ns register skew target (flow/clock_build.tcl, delay_failing_leaves)
set ::useful_skew_stage sg13g2_buf_4
set ::useful_skew_spread 0.25
