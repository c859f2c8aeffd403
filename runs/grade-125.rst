The 125 MHz speed grade
=======================

``sorong_pcl_125`` is the block closed at 125 MHz (8.0 ns) at the
production margins, in release 1.4's outline, pins, SRAM places and grid
(doc/plan.rst, "The 125 MHz speed grade of release 1.5"). This record
gives the placed trial's path families, the attempts with their causes,
fixes and figures, the SRAM clock lead, the bank read and address paths at
slow, and the final figures. Every figure names the run that made it. The
trial runs were built from the working tree in their own build folders
(``make g125-STAGE G125_BUILD=...`` or the flow's stage rules with the
grade's settings) and are not kept; the figures are copied here from their
stage reports (``*_timing.txt``: worst setup slack and total negative slack
at slow, worst hold slack at fast; setup with clocks ideal at placement and
propagated after the tree).

Placed trial (run g125-trial)
-----------------------------

The fix revision's sources, synthesized with the flow's speed script at
8.0 ns, through the base's floorplan, scan, grid and placement scripts,
with scan flops, clock gates, 5% OCV and 260 ps of setup uncertainty in the
timing. The placed database reads -0.981 ns (TNS -76.30 ns), hold
-0.097 ns. The violating endpoints fall into these families:

=========================================  =========  ========  =============================================
family (endpoints)                         endpoints  worst ns  path
=========================================  =========  ========  =============================================
``header_error_events``                    8          -0.98     port select of the header context, the window
                                                                checks of ``header_extract``, the error count
                                                                and port select, about 30 levels
``u_laneN.queue_sN``                       7          -0.65     the key compare on the bank read register
                                                                ``entry1_q`` into the queue select
``u_laneN.u_bitmap_rev/fwd`` ``B_MEN``     2          -0.65     the same compare into the bitmap enables
``u_laneN.entryN_q``                       176        -0.63     bank reads: A_CLK to A_DOUT 6.75 ns with the
                                                                derate, a size-2 output buffer on 0.23 pF
``u_laneN.forward_bit_sN``,                7          -0.36     bitmap reads into the bit registers
``reverse_bit_sN``
=========================================  =========  ========  =============================================

The same trial synthesized with the area script (run g125-area) read
-0.858 ns (TNS -86.05 ns): the header error family at -0.42 ns, the lane
families between -0.86 and -0.55 ns. The grade keeps the speed script, as
its plan asks; the tree stage's repair closed every lane family of the
speed script's netlist (below), while the header error family decided the
attempts.

Attempt 1: the base flow at 8.0 ns (run g125-trial)
---------------------------------------------------

Cause and fix: none yet; the trial taken on with the base's scripts and
margins at the grade's period, to see what repair closes.

=================================  ========  ======  =======
stage                              setup ns  TNS ns  hold ns
=================================  ========  ======  =======
placed                             -0.981    -76.30  -0.097
tree and its repair                -0.193    -1.22   +0.045
global route and its repair        -0.619    -4.24   +0.050
detailed route, routed clock trim  -0.414    -3.30   -0.024
=================================  ========  ======  =======

The tree stage's repair closed every lane family: only the eight
``header_error_events`` endpoints stayed, at -0.193 ns. Their path after
the tree runs from ``u_decode.port_select_q[0]`` through a four-deep
fanout tree of the port select, the header context's window bytes and the
window checks to the events, 7.48 ns of data; routing added about 0.4 ns
to it (7.67 ns after detailed routing). Repair could not shorten it: at the
tree stage it stopped at -0.193 ns with every cell on the path sized, and
after detailed routing the path read -0.414 ns, with five bank read
endpoints at -0.07 ns beside it. The attempt was stopped before the
post-route repair, which cannot take 0.4 ns out of a path of sized cells.

Two trials on the tree stage's database checked ideas on the way:

* Setup repair with buffer removal (run g125-unbuffer), with the port and
  SRAM output buffers held: the first repair ended at -0.819 ns against
  -0.280 ns without it. Not kept.
* Useful skew (run g125-skew): a leaf whose registers end a failing path
  takes a stage ahead of it, within the register spread. Both leaves of the
  header error events sat above the median (2.315 and 2.305 ns against
  2.301 ns), and the launch and capture differ by OCV on 2.2 ns of tree,
  not by skew, so nothing was delayed and the slack stayed -0.193 ns. The
  stage stays in the grade's settings, bounded by a 0.25 ns spread.

Attempt 2: the header error events registered ahead of their count (run g125-rtl)
-------------------------------------------------------------------------------------

Cause: the header error family is one long path of sized logic that the
reports of attempt 1 name, and at 8.0 ns neither sizing, buffering nor
useful skew within the skew target closes it. Fix: eco/g125_rtl.patch, on
the grade's copy only, registers the two header error flags, the two
window flags, ``s1_valid`` and ``s1_port`` where ``header_error_events``
was registered, and forms the count and the port select after those
registers. The counters see the same events in the same cycle, so the
function is the same cycle for cycle; the patched bench passes on it at
8.695 ns (``make g125-bench-115``) and at 8.0 ns but for the qm_reset run
(below), with a latency of 13 cycles.

=================================  ========  ======  =======
stage                              setup ns  TNS ns  hold ns
=================================  ========  ======  =======
placed                             -0.684    -61.24  -0.124
tree and its repair                -0.004    -0.004  +0.048
global route and its repair        +0.013    0.000   -0.003
detailed route, routed clock trim  -0.174    -0.55   -0.022
=================================  ========  ======  =======

The header error family came out of the tree stage at -0.004 ns, and two
leaves took a useful-skew stage. After detailed routing the worst paths
were three ``u_rewrite.out_data`` endpoints at -0.17 ns, five bank reads at
-0.09 ns and one header error flag at -0.04 ns: the repairs before routing
stop at their margins (0.1 and 0.05 ns) on parasitics that routing then
exceeds by up to 0.4 ns on this block's long paths. The attempt was
stopped there and taken on as attempt 3.

Attempt 3: repair margins for routing, and the bank clock lead (run g125-margin)
-------------------------------------------------------------------------------------

Cause: the estimated parasitics of the tree and global-route stages
understate the routed wires of the long paths by up to 0.4 ns, and the bank
reads need more lead than the base's two clock stages give (below). Fix:
the grade's settings repair setup to a 0.4 ns margin after the tree and to
0.25 ns after global routing, and give each bank clock pin one buffer
instead of two, which puts the banks one stage further ahead of their read
registers; the bitmaps keep two.

=================================  ========  ======  =======
stage                              setup ns  TNS ns  hold ns
=================================  ========  ======  =======
placed                             -0.684    -61.24  -0.124
tree and its repair                +0.124    0.000   +0.048
global route and its repair        +0.141    0.000   +0.044
detailed route, routed clock trim  +0.065    0.000   -0.023
post-route repair                  +0.173    0.000   +0.022
post-route sizing, final           +0.173    0.000   +0.022
=================================  ========  ======  =======

The placement is the second attempt's (the same netlist and scripts give
the same database). After the tree stage's repair no register ended a path
under 0.1 ns, so the useful-skew stage had nothing to do. Detailed routing
took 0.08 ns of the 0.141 ns of global route; the post-route repair fixed
the hold (one setup endpoint under its 0.1 ns margin, 380 nets routed
again), and the sizing round found nothing under its margin. On the final
database the flow's own checks read: utilization 50.63% (726,879 um2 of
standard cells with the spares), ``core_clk`` register skew 0.252 ns at
slow and 0.135 ns at fast, mean insertion 2.059 ns at slow, 1,443 clock
buffers. The grade's settings in flow/g125_settings.tcl are this attempt's,
and the release run builds them from a clean checkout.

SRAM clock lead
---------------

``make sram-lead`` (flow/sram_lead_report.tcl and scripts/sram_lead.py)
reads each SRAM port's worst read path and the worst path into its
address, data and enable pins at slow, on the final extracted parasitics,
with both clocks expanded; the lead is the read register's clock arrival on
the capture side (early, derated) less the SRAM clock pin's arrival on the
launch side (late, derated). The access time that it reads, 6.76 ns, is
the Liberty table's 6.44 ns at the bank pins' edge (about 0.04 ns) and load
(about 5 fF) with the 5% derate (doc/plan.rst, "Bank reads and the SRAM
clock lead").

Release 1.4's base at 115 MHz (run release-1.4), with two buffers ahead of
each bank clock pin, as in the first two attempts:

=====================  ==========  =============  ===========  ==============
bank                   lead ns     after A_DOUT   read slack   address slack
=====================  ==========  =============  ===========  ==============
lane 0, banks 0 to 3   0.18..0.28  0.79..1.44     0.15..0.65   2.51..2.89
lane 1, banks 0 to 3   0.06..0.22  0.93..1.40     0.15..0.33   1.32..3.04
=====================  ==========  =============  ===========  ==============

The grade, third attempt (run g125-margin), one buffer ahead of each bank
clock pin, at 8.0 ns:

=====================  ==========  =============  ===========  ==============
bank                   lead ns     after A_DOUT   read slack   address slack
=====================  ==========  =============  ===========  ==============
lane 0, banks 0 to 3   0.26..0.36  0.51..0.68     0.24..0.38   1.28..2.37
lane 1, banks 0 to 3   0.28..0.41  0.52..0.68     0.30..0.45   2.05..2.64
=====================  ==========  =============  ===========  ==============

With 0.63 ns left for the read data after the access time, the setup
uncertainty and the register's setup, a read whose data takes 0.5 to
0.7 ns after A_DOUT needs no lead beyond the margin, and the one buffer
gives 0.26 to 0.41 ns: the read slack is 0.24 to 0.45 ns. In the second
attempt, with two buffers, five bank reads stood at -0.09 ns after detailed
routing. The lead is paid for by the address and enable paths, whose worst
slack at 8.0 ns is 1.28 ns (lane 0, bank 2, from ``u_host.clear_write``).
The bitmaps keep two buffers: their reads have 1.69 to 1.84 ns of slack,
and their enable paths from the key compare 0.67 to 0.83 ns, with leads of
0.07 to 0.12 ns.

The release runs (release-1.5 and release-1.5b)
-----------------------------------------------

Run release-1.5 built the grade from a clean checkout of commit 4a75029
with the third attempt's settings and gave the same databases: setup
+0.173 ns and hold +0.022 ns in the flow's final report and in sign-off,
the same utilization, skew and SRAM leads. Sign-off failed one check: the
input ``u_lane1.u_bank2.u_sram/A_DIN[28]`` at 0.642 ns against the SRAM's
0.595 ns at slow (and over at typical and fast too). The first post-route
round had routed its net again, and the sizing round did not look at
transitions; it does from commit 6169a73, which sizes the driver up on the
extracted parasitics (``wire16621``, size 8 to 16). Run release-1.5b rebuilt
the grade from that round onward (runs/release-1.5.rst).

Release-1.5b's sign-off of the grade: SIGNOFF OPEN, 25 checks passed,
electrical among them, and open only the four rows of signoff/pending
(bench, coverage, mutants and gatesim, all from the ``qm_reset`` run at
8.0 ns). Its figures are those below but for 726,901 um2 of standard cells
(the one larger buffer) and a block power of 71.824 mW.

The qm reset patch and the last release runs (release-1.5c to 1.5e)
--------------------------------------------------------------------

The grade's one remaining miss after release-1.5b was the patched bench's
``qm_reset`` run at 8.0 ns: ``qm_cong_ready`` stayed 1 for up to one
``qm_clk`` cycle after ``qm_rst_n`` fell, where the plan says it is 0
(doc/verification.rst, "The 125 MHz speed grade"; doc/design_review.rst
finding 24). eco/g125_reset.patch clears the register ``u_cong.ready_q``
with the synchronized qm reset as it asserts; every register keeps its
value at every ``qm_clk`` edge. On the grade's RTL the bench then passed
all 16 items at 8.0 ns, with mutants 30 of 30 and 19 of 20 and coverage
100% of lines and 99.56% of branches, and the same at 8.695 ns
(``make g125-bench-115``), and signoff/pending was emptied.

The changed synthesis moved the grade's layout, and two faults of the flow
showed (runs/release-1.5.rst):

* release-1.5c: the hold repair at global route stopped (RSZ-3009) on the
  scan data net into the do-not-touch ``spare_18_flop/SCD``. The flow now
  repeats a hold repair that stops so with the spare flops free
  (``repair_hold_held``). From release-1.5c's tree database the stage gave
  setup +0.141 ns and hold +0.052 ns at global route, with 26 spare flops
  freed and held again (trial t-hold, not kept).
* release-1.5d: sign-off passed the grade (29 checks), but ``make
  scan-shift`` failed in every chain. The spare flops' reset was on the
  inverted core reset, which this synthesis put nearest the synchronizer;
  the spares script now takes the net that reaches the most flop reset
  pins, within four gates.

Release-1.5e built the grade at commit 5951f8e from its placement stage
on. The bank reads and inputs of its final database at slow
(``make g125-sram-lead``):

=========================  ==========  =============  ===========  ==============
SRAM port                  lead ns     after DOUT     read slack   input slack
=========================  ==========  =============  ===========  ==============
lane 0, banks 0 to 3, A    0.30..0.34  0.58..0.74     0.28..0.37   2.79..3.60
lane 1, banks 0 to 3, A    0.17..0.27  0.54..0.62     0.14..0.30   2.21..3.35
bitmaps, read port B       0.01..0.14  0.25..0.38     1.63..1.97   0.90..1.14
=========================  ==========  =============  ===========  ==============

The leads of lane 1's banks came out 0.1 ns smaller than in the third
attempt's layout, and their reads keep 0.14 ns; the address, data and
enable paths that pay for the lead keep at least 2.21 ns.

Figures of the grade, run release-1.5 and run release-1.5e, against the
115 MHz base (the same in release-1.5 and release-1.5d):

=========================================  ===================  ===================  ===================
figure                                     base (115 MHz)       grade, release-1.5   grade, release-1.5e
=========================================  ===================  ===================  ===================
``core_clk`` period                        8.695 ns             8.0 ns               8.0 ns
standard cells with spares (um2)           707,654              726,879              723,975
spare cells (um2)                          8,128.5 (1.15%)      8,255.5 (1.14%)      8,255.5 (1.14%)
utilization with spares                    50.18%               50.63%               50.56%
setup WNS at slow, both modes (sign-off)   +0.122 ns            +0.173 ns            +0.142 ns
hold WNS, slow and fast (sign-off)         +0.020 ns            +0.022 ns            +0.015 ns
power on the workload (sign-off)           65.38 mW             71.82 mW             71.89 mW
clock network power (make clock-power)     14.14 mW             15.71 mW             16.04 mW
clock buffers (make clock-cells)           1,428                1,443                1,443
``core_clk`` register skew, slow and fast  0.214, 0.145 ns      0.252, 0.135 ns      0.198, 0.184 ns
mean register insertion at slow            2.070 ns             2.059 ns             2.060 ns
static IR drop (sign-off)                  0.044%               0.080%               0.052%
flops, scan chains                         6,534; 822 and 823   6,473; 814 and 815   6,442; 810 and 811
=========================================  ===================  ===================  ===================

Against the grade's targets: standard cells under 742,686 um2, utilization
49 to 51%, at most 1,500 clock buffers with fanout 8 at most and no delay
cell or cell under size 4 (``make clock-cells`` passed), skew at most
0.30 ns, insertion at most 2.5 ns, clock network at most 17.4 mW and block
power under 75 mW: every one is met in both runs. Release-1.5e's grade
fails sign-off's clock pin slew at typical (two pins at 173.1 ps against
150 ps) and one SRAM input's transition (README, Status). The drop-in check passed: outline,
core, 439 pins, their order on every edge, the 12 SRAMs and the grid equal
the base's.

Release 1.6
-----------

Run release-1.6 laid the grade out again from the mended RTL of commit
1639a4a, with the post-route clock trim of commit c21b26a, which split the
leaf ``clkleaf_core_clk_163_0`` (0.210 ns at slow) and brought the worst
register clock pin to 120.6 ps at typical (runs/release-1.6.rst). It gave
SIGNOFF PASS with 29 checks:

=========================================  ===================
figure                                     grade, release-1.6
=========================================  ===================
setup WNS at slow, both modes (sign-off)   +0.087 ns
hold WNS, slow and fast (sign-off)         +0.019 ns
standard cells with spares (um2)           730,401
utilization with spares                    50.71%
worst register clock pin at typical        120.6 ps
power on the workload (sign-off)           72.12 mW
clock network power (make clock-power)     15.82 mW
clock buffers (make clock-cells)           1,465
``core_clk`` register skew, slow and fast  0.257, 0.195 ns
mean register insertion at slow            2.053 ns
static IR drop (sign-off)                  0.103%
scan chains                                8 of 817 flops
=========================================  ===================

Every target of the grade is met. The setup margin is 0.055 ns less than
in release-1.5e: after global routing the lane 1 bank reads into
``entry3_q`` stood at -0.124 ns on a long wire from the bank to the read
register, which the post-route rounds closed by sizing.
