Clock trees and SRAM channels
=============================

The first pass through the clock tree and global routing (flow/cts.tcl and
flow/global_route.tcl) was made on the placed database of commit 190373f, 8
threads. Two things were wrong with it, and both were fixed before the routed
run.

Clock tree
----------

With buffers every 100 um and sg13g2_buf_4 allowed, the tree came out 13 to
14 levels deep on the register net, the SRAM clock pins reached 3.49 ns of
insertion and the register skew read 1.73 ns. After repair the setup WNS
still read -7.79 ns. The worst paths started at ``scan_en`` and
``test_mode``: while the flow leaves scan free, the functional SDC gave both
pins the 3.9 ns input budget of the 115 MHz cycle, and ``scan_en`` fans out to
every flop and also reaches the ``qm_clk`` flops, a cross-clock path. Those
pins are static through a capture, so the SDC now leaves them untimed while
the flow frees scan, and keeps their budget when scan is held by case
analysis, as sign-off reads it.

The tree now uses sg13g2_buf_8 and sg13g2_buf_16 every 200 um with levels
balanced across the gated branches.

=============================  ===============  ===============
figure (slow corner, func)     100 um, buf_4    200 um, balanced
=============================  ===============  ===============
register skew (report)         1.73 ns          1.42 ns
largest insertion (SRAM pin)   3.49 ns          3.11 ns
setup WNS after repair         -7.79 ns (SDC)   +0.103 ns
hold WNS at fast after repair  +0.036 ns        +0.041 ns
=============================  ===============  ===============

The skew is still large. The gated branches and the ungated register net are
built as separate trees and balanced afterwards, and the SRAM pins on their
own macro tree set the largest insertion. Sign-off's clocks check holds port
registers to 300 ps (500 ps with macros) of the mean arrival, which this tree
is not expected to meet; it is listed in signoff/pending with the figure from
the routed run.

SRAM channels
-------------

Global routing with ten congestion rounds (a quick look, not the stage
itself) left 726 overflows on the database with 120 um bank channels: Metal3
351, Metal5 256, Metal2 60 and Metal4 59. Almost all of them sat in two
200 um squares at x = 600 to 1000 um and y = 600 to 1000 um, the east mouth of
lane 0's channel between banks 1 and 0, and a few at the mouth between banks
3 and 2. Each channel carries the data, mask, address and control nets of two
banks out to the lane logic, while the placer had also filled it with cells.

The channels are now 200 um wide with a soft placement blockage over each
(flow/floorplan.tcl).

=====================================  ==========  ==========
global route, 10 rounds                120 um      200 um
=====================================  ==========  ==========
overflow, all layers                   726         60
overflow after the stage's own rounds  not run     0
=====================================  ==========  ==========

The 60 left after ten rounds were one net routed across an SRAM on Metal4,
which the stage's later rounds moved. With 200 um channels and the
blockages, placed setup WNS moved from -0.217 to -0.181 ns.
