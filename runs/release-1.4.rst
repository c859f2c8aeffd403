Release 1.4 build
=================

``release-1.4`` is ``make signoff`` in a clean clone of commit 5addb63 with
an empty build folder, started at 09:24 on 2026-12-24 on a machine whose
build folders were new. Nothing was pulled into the clone.

The run ended at 11:44, after 2 hours 21 minutes. Its log holds no make
error line (make names every target that fails, and ``-k`` goes on past
it), so ``make signoff`` exited 0: every sign-off check and every own check
passed, each fault run failing as it must, and signoff/pending is empty. The
exit status itself was not captured, since the run was started in the
background without it. The three verdicts:

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks and reports, from the run's log and the base's stage logs (the
spare and chain lines come from the global placement stage):

.. code-block:: text

   clock-cells-fault: the check failed on every rule, as it must
   spare cells compared: 740, changed: 0
   spares-frozen: passed
   utilization: 50.18% (cells 707647 um2, SRAMs 1430901 um2, core 4261935 um2, die 2646.72 x 1659.42 um)
   register core_clk func slow: 6534 flops, arrival 1.951 to 2.165 ns, mean 2.070, skew 0.214 ns
   register core_clk func fast: 6534 flops, arrival 0.821 to 0.966 ns, mean 0.897, skew 0.145 ns
   clock cells total                   1428
   clock nets 1654, largest fanout 8 on clktrunk_net_t2312
   clock network 14.142 mW of 65.378 mW for the block
   spares: 51 clusters, 26 flops, 8128.5 um2
   scan chains: 8, lengths 822 822 822 823 822 822 822 823, lockup latches 2
   # standard cells other than spares: 699518.3 um2, spares 8128.5 um2 (1.15%)

The flow's own stage reports of the base read -0.036 ns of setup after the
global-route repair, with 0 overflow after 32 extra iterations of the first
route, and -0.115 ns at the start and +0.008 ns at the end of the post-route
repair. Sign-off read the same +0.008 ns at slow. That is thin: the worst
path runs from ``u_rewrite.s10_partial[5]`` through the FCS logic to
``u_rewrite.out_data[22]``, whose register is clocked 0.20 ns before the
launching one, and two size-1 buffers on it drive 0.17 and 0.18 pF.

Spares are recorded in runs/spares.rst, the ECO in runs/eco.rst ("Release
1.4"), the fix in runs/fix.rst, the skew in runs/clock-tree.rst ("Release 1.4:
early branches") and the grid's warnings in runs/flow-pdn.rst. The layout
picture runs/routed.png and runs/spares.png come from this run's base, and
runs/fix.png from its fix.

Release 1.3 against 1.4
-----------------------

=======================================  ==============  ==============
figure                                   release-1.3     release-1.4
=======================================  ==============  ==============
standard cells, base (um2)               701,389         707,647
of them spares (um2)                     0               8,128.5 (1.15%)
other than spares (um2)                  701,389         699,518
utilization                              50.03%          50.18%
setup WNS at slow, base                  +0.072 ns       +0.008 ns
hold WNS, base                           +0.012 ns       +0.020 ns
setup WNS at slow, eco                   +0.238 ns       +0.175 ns
hold WNS, eco                            +0.012 ns       +0.011 ns
setup WNS at slow, fix                   (none)          +0.175 ns
hold WNS, fix                            (none)          +0.011 ns
power, base                              65.49 mW        65.38 mW
power, eco                               65.59 mW        65.47 mW
clock buffers                            1,396           1,428
register skew, slow and fast             0.297, 0.182    0.214, 0.145
mean register insertion, slow            2.099 ns        2.070 ns
clock network power                      14.36 mW        14.14 mW
ECO first-round slew violations          527             459
ECO cells touched                        1.84%           1.49%
ECO hold buffers                         5 (0.01%)       5 (0.01%)
=======================================  ==============  ==============

Runs before it
--------------

``release-1.4a`` was ``make signoff`` in a clean clone of commit b17560f,
started at 04:51 on 2026-12-24. That commit holds the spares, the deepened
branches and the recovery that keeps edges, but not the fix. Both revisions
passed sign-off (base 29 checks, eco 30), and the run exited 2: the
clock-cells check's fault copy stopped with ODB-0370, since it tried to move
the clock pin of ``spare_30_flop``, which is do-not-touch. The fix stage was
first run on its ECO database (``fixprev``).

``release-1.4b`` was ``make signoff`` in a clean clone of commit 2400656,
started at 05:51 and ended at 08:13. Its base, ECO and fix databases were
bit for bit those of release-1.4a and ``fixprev``, and all three revisions
passed sign-off (29, 30 and 30 checks), with the figures that release-1.4
repeats below. It exited 2 on the same fault copy, in the base's and the
ECO's own checks. Commit 5addb63 leaves do-not-touch flops out of the fault
copy; on a copy of the CI flow's placed database with ``spare_30_flop`` and
two other flops marked do-not-touch, the old script stopped with ODB-0370
and the new one wrote its fault database. The machine was then replaced, so
release-1.4b's files are gone and release-1.4 built everything again.

The trials of this release, each a stage of the flow on a copy of a database:

=========  ==========================================================
trial      what it showed
=========  ==========================================================
exp14a     spares placed after global placement (53 clusters); the
           tree stage as before; with tied D pins the CI flow checks
           report no unconstrained endpoint
exp14b     the tree stage with the deepening before the edge repair;
           pins over 1.0 ns: 267 before the recovery, 1,043 after it,
           588 at the end
exp14c     the same with the slew limit set to 1.0 ns for the recovery:
           1,043 again
exp14d     the recovery that restores drivers: 279 at the end, 2,065 um2
           less area, +0.125 ns against +0.083 ns of setup
exp14e     release 1.3's routed tree trimmed again with the deepening:
           0.351 ns with it before the edge repair, 0.215 ns after it,
           against 0.294 ns without it
=========  ==========================================================
