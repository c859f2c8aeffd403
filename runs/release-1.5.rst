Release 1.5 build
=================

Release 1.5 went through five runs: release-1.5 and release-1.5b (below),
release-1.5c (stopped), release-1.5d (a whole ``make signoff``, exit 2) and
release-1.5e (the grade alone). The sections follow in that order.

``release-1.5`` is ``make signoff`` in a clean clone of commit 4a75029 with
an empty build folder, started by ``scripts/release_run.sh release-1.5``,
which wrote its status file; nothing was pulled into the clone:

.. code-block:: text

   run release-1.5
   commit 4a75029debf053d9d6b353614803e2d0398d1fe7
   tracked files changed from the commit: 0
   start 2026-12-24T16:47:13Z
   end 2026-12-24T19:14:30Z
   exit 2

``make signoff`` exited 2, after 2 hours 27 minutes, because the speed
grade's sign-off failed one check (``make[1]: *** [scripts/grade.mk:95:
signoff-g125] Error 1``). The four verdicts:

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL sorong_pcl_125 (not signed off): 24 passed; failed: electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The grade's one failure is one SRAM input over its transition limit, at
every corner in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane1.u_bank2.u_sram/A_DIN[28] 0.6416 ns (at most 0.5952)

Its slack check passed in both modes at every corner (setup +0.173 ns,
hold +0.022 ns), and the four open checks are the rows of signoff/pending:
the bench's ``qm_reset`` run at 8.0 ns, and the mutants, coverage and
gate-level ``qm_reset`` runs that it stops (doc/verification.rst, "The
125 MHz speed grade"). Every own check of the four revisions passed, each
fault run failing as it must, and so did ``make g125-bench-115`` (mutants
30 of 30 and 19 of 20, lines 100%, branches 99.55%) and ``make dropin``
with its fault run.

Cause of the slow SRAM input. The post-route repair's first round left the
pin at 0.64 ns after its net was routed again, and the sizing round that
follows repaired setup and hold but did not look at transitions. Commit
6169a73 lets the sizing round size up the driver of any pin over its
limit, on the extracted parasitics (``size_slow_edge_drivers`` in
flow/incremental.tcl). On this run's grade database it took one buffer
from size 8 to 16 and left no pin over, with setup and hold unchanged. The
base's sizing round had no pin over its limit in this run, so the step does
nothing there, and the ECO and the fix do not use it.

Release 1.5b
------------

``release-1.5b`` is the speed grade alone at commit 6169a73, in a clean
clone into whose empty build folder release-1.5's grade build (from
synthesis to the first post-route repair, with its extracted parasitics)
and the base's final database were copied, for lack of time for a second
whole run. ``make signoff-g125`` rebuilt the grade from its sizing round
onward (the only stage whose script changed), with its views, own checks,
``make g125-bench-115`` and its whole sign-off, and ``make dropin
dropin-fault`` followed. Its status file:

.. code-block:: text

   run release-1.5b
   commit 6169a73eff4f1fb573a866a2025d08abf4edd9d5
   start 2026-12-24T19:51:48Z
   end 2026-12-24T20:43:58Z
   make signoff-g125 exit 0
   make dropin dropin-fault exit 0

.. code-block:: text

   SIGNOFF OPEN sorong_pcl_125 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The electrical check passed; the sizing round took ``wire16621`` from size
8 to 16 and left no pin over its limit, with setup +0.173 ns and hold
+0.022 ns as before, and utilization 50.63% (726,901 um2 of cells). Every
own check of the grade passed with its fault run, and so did
``make g125-bench-115``, the clock network power (15.705 mW of 71.824 mW)
and ``make dropin`` with its fault run. The four open checks are the rows
of signoff/pending. Its recorded figures replace the grade's rows of
release-1.5 in runs/signoff.csv.

The base, the ECO and the fix of release-1.5 stand for commit 6169a73 as
they are: their stage scripts produce the same databases there, since the
one step that was added acts only on a pin over its transition limit, and
the base had none.

Release 1.5c
------------

``release-1.5c`` is ``make signoff`` in a clean clone of commit 9454055,
which adds eco/g125_reset.patch (``qm_cong_ready`` cleared by the
synchronized qm reset as it asserts; doc/verification.rst, "The 125 MHz
speed grade") and empties signoff/pending. It was started by
``scripts/release_run.sh release-1.5c`` at 21:23:45 UTC and stopped by
hand at about 22:00, once the grade's global-route stage had stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 144 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_lane0.entry3_q\[15\]$_DFF_P_/Q'.

The hold-failing load of that driver is ``spare_18_flop/SCD``, a scan data
pin of a do-not-touch spare flop, so the repair had no load that it may
buffer. Commit a05e721 runs the hold repair as the electrical repair
already ran: again with the spare flops free, holding them again after it
and stopping the stage if a freed spare flop was resized or moved
(``repair_hold_held`` in flow/repair.tcl). On a copy of this run's tree
database the stage then finished: ``repair_timing -hold: 26 spare flops
freed for the repair and held again``, setup +0.141 ns and hold +0.052 ns
at global route.

Release 1.5d
------------

``release-1.5d`` is ``make signoff`` in a clean clone of commit a05e721
with an empty build folder, nothing pulled in:

.. code-block:: text

   run release-1.5d
   commit a05e7213a228b2554a3e8e8232dd3c1f485299a1
   tracked files changed from the commit: 0
   start 2026-12-24T22:03:26Z
   end 2026-12-25T00:26:00Z
   exit 2

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All four revisions signed off, signoff/pending empty, and ``make dropin``
passed with its fault run. ``make signoff`` exited 2 because one own check
of the grade failed (``make[3]: *** [scripts/checks.mk:35: scan-shift]``):

.. code-block:: text

   scan-shift: chain 0 length 810, in phase BAD (pattern not returned), qm_clk 8 ns late BAD (pattern not returned), qm_clk 8 ns early BAD (pattern not returned)
   ...
   scan-shift: FAIL, 24 of 24 chain shifts bad

Cause, found with a copy of the shift bench that printed each flop of
chain 0 after 830 shift cycles (not kept): the chains were stitched
correctly, and the 67th flop of chain 0, ``spare_38_flop``, stayed at 0.
Every spare flop's ``RESET_B`` was on net ``_12213_``, an a21oi output that
is the core reset inverted. The spares script takes the core reset as the
net near the synchronizer with the largest buffer tree; in this grade
synthesis the inverted reset (467 loads, no flop reset pin among them)
stood one gate from the synchronizer, and the reset itself (``_12397_``,
644 flop reset pins) four gates on, behind a placement buffer and an
inverter, out of the script's three-gate reach. The spare flops were held
in reset in every mode, so each chain stopped at its first spare flop.
Sign-off passed the grade, since it does not trace chains, and the reset
simulations passed, since no spare flop output is read. Commit 5951f8e
chooses the net by the flop reset pins that it reaches, within four gates.
On release-1.5d's databases it takes the grade's ``_12397_``, the base's
``_15421_`` (the net that the old rule took there, so the base and with it
the ECO and the fix build as before) and release-1.5b's grade net
``_12386_`` (also as before).

The base, the ECO and the fix of release-1.5d equal release-1.5's figure
for figure: setup +0.1217 ns, hold +0.0196 ns and 65.378 mW for the base;
+0.175 ns, +0.0107 ns and 65.467 mW for the ECO; +0.1749 ns, +0.0107 ns and
65.496 mW for the fix (runs/signoff.csv). The grade of release-1.5d, with
the flops' reset fault in it, had setup +0.136 ns, hold +0.005 ns (fast),
725,188 um2 of cells (50.59%), skew 0.236 and 0.188 ns, 1,445 clock
buffers, a clock network of 16.10 mW and 71.93 mW for the block; it is not
the release's grade.

Release 1.5e
------------

``release-1.5e`` is the grade alone at commit 5951f8e, in a clean clone
whose empty build folder received release-1.5d's grade synthesis,
floorplan, scan and grid databases (stages 1 to 4, which the commit does not
change), the fix's and the grade's patched sources and the base's final
database, for lack of time for a whole run before the session's landing
time. ``make signoff-g125`` built the grade from its placement and spares
stage onward, with its views, own checks, ``make g125-bench-115`` and its
whole sign-off (``--record``), and ``make dropin dropin-fault`` followed.
Its status file, written by the command that ran both:

.. code-block:: text

   run release-1.5e
   commit 5951f8e8e01a8bded65e5aefd178971a8f8a9264
   tracked files changed from the commit: 0
   start 2026-12-25T00:24:20Z
   make signoff-g125 exit 2
   end 2026-12-25T02:19:54Z
   make dropin dropin-fault exit 0

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 329 s
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_lane1.u_bank2.u_sram/A_DIN[27] 0.4846 ns (at most 0.476)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_lane1.u_bank2.u_sram/A_DIN[27] 0.405 ns (at most 0.38)
   FAIL  clocks       14 of 16 items passed, 500 s
           fail slew/func/typ_1p20V_25C: 173.1 ps (at most 150), u_lane0.entry0_q[5]$_DFF_P_/CLK; 2 of 6488 pins over
   SIGNOFF FAIL sorong_pcl_125 (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The spare flops took the core reset (``spare flop reset: net _12397_, 644
flop reset pins, 729 loads``) and the scan shift passed in all eight chains
in the three clock phasings, with its fault run failing as it must; every
other own check passed with its fault run, as did ``make g125-bench-115``
and ``make dropin`` with its fault run. The grade's figures: setup
+0.142 ns and hold +0.015 ns (sign-off, both modes, every corner), 723,975
um2 of cells (50.56%), 1,443 clock buffers, register skew 0.198 and
0.184 ns, mean insertion 2.060 ns, clock network 16.04 mW of 71.89 mW, IR
drop 0.052%, DRC, LVS, antennas and routing clean.

Sign-off failed two checks, both at the typical corner, which the flow does
not load. The SRAM input ``A_DIN[27]`` of lane 1's bank 2 is driven by a
size-16 buffer that the flow's slow-edge step put at the net's driver,
0.2 mm from the pin; at its largest size the sizing round could do no
more, and the flow's own final report showed the pin at 0.40 ns against
0.38 ns at fast. Commit 2ebc1cf buffers such a pin beside it; on a copy of
this build rebuilt from the sizing round (trial t-slew, not kept) the pin
read 0.031 ns at typical and none was over at slow or fast, setup +0.142 ns
and hold +0.015 ns in the flow's final report, routing clean. The clock pin
slew is not fixed: leaf ``clkleaf_core_clk_170_0`` (size 16, nine loads)
reaches ``u_lane0.entry0_q[5]`` through 0.09 ns of wire, 0.222 ns of edge
at slow against the 0.2 ns to which the flow's clock-edge repair works,
and it cannot size the buffer further. Its recorded figures replace the
grade's rows in runs/signoff.csv.

Own checks and reports of release-1.5
-------------------------------------

.. code-block:: text

   utilization: 50.18% (cells 707654 um2, SRAMs 1430901 um2, core 4261935 um2, die 2646.72 x 1659.42 um)
   utilization: 50.63% (cells 726879 um2, SRAMs 1430901 um2, core 4261935 um2, die 2646.72 x 1659.42 um)
   register core_clk func slow: 6534 flops, arrival 1.951 to 2.165 ns, mean 2.070, skew 0.214 ns
   register core_clk func fast: 6534 flops, arrival 0.821 to 0.966 ns, mean 0.897, skew 0.145 ns
   register core_clk func slow: 6473 flops, arrival 1.928 to 2.180 ns, mean 2.059, skew 0.252 ns
   register core_clk func fast: 6473 flops, arrival 0.816 to 0.951 ns, mean 0.880, skew 0.135 ns
   clock cells total                   1428
   clock cells total                   1443
   clock network 14.142 mW of 65.378 mW for the block
   clock network 15.705 mW of 71.825 mW for the block
   eco-frozen: passed (touched 550, 1.49%; 5 hold buffers)
   spares-frozen: passed
   dropin: passed
   dropin-fault: the check failed on the moved pin and on the moved SRAM, as it must

The first of each pair is the base, the second the speed grade. The base's
spares are 740 cells in 51 clusters (8,128.5 um2, 1.15%) with chains of 822
and 823 flops; the grade's are 754 cells in 52 clusters (8,255.5 um2,
1.14%) with chains of 814 and 815 flops and four lockup latches, since its
synthesis keeps 6,473 flops against the base's 6,534.

Base against release 1.4
------------------------

The base's post-route sizing round is the one change to the base flow
(README, "Review of release 1.4", a).

=================================  ==============  ==============
figure                             release-1.4     release-1.5
=================================  ==============  ==============
setup at slow (sign-off)           +0.008 ns       +0.122 ns
hold at fast (sign-off)            +0.020 ns       +0.020 ns
standard cells (um2)               707,647         707,654
power on the workload              65.38 mW        65.38 mW
register skew, slow and fast       0.214, 0.145    0.214, 0.145
ECO setup, hold (sign-off)         +0.175, +0.011  +0.175, +0.011
ECO touched (own check)            1.49%           1.49%
fix nets rerouted                  103             103
=================================  ==============  ==============
