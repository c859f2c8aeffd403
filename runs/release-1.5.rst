Release 1.5 build
=================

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
