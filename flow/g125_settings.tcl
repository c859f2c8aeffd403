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

# Repair margins for what routing adds. In the grade's second attempt the
# header error path came out of the tree stage's repair at -0.004 ns and lost
# up to 0.4 ns to global and detailed routing's wires, as the first attempt's
# did; with 0.4 ns after the tree and 0.25 ns after global routing the
# third attempt read +0.141 ns at global route (runs/grade-125.rst).
set ::tree_setup_margin 0.4
set ::groute_setup_margin 0.25

# The banks' clock one stage ahead of the base's: a single size-8 buffer
# ahead of each bank clock pin, so that a bank leads its read registers by
# about one stage more. The lead is paid for by the paths into the bank
# address and enable pins (doc/plan.rst, "Bank reads and the SRAM clock
# lead"). The bitmaps keep the base's two stages.
set ::sram_clock_stages {
    core_clk {RM_IHPSG13_1P_512x64_c2_bm_bist 1 RM_IHPSG13_2P_256x16_c2_bm_bist 2}
    qm_clk {RM_IHPSG13_2P_256x16_c2_bm_bist 2}
}
