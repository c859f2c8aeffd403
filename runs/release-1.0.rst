Release 1.0 builds
==================

Two builds were run for the release. Both use the RTL of commit 190373f.

``release-1.0``
   ``make signoff`` in a clean clone of commit 3d15643 with an empty build
   folder, started at 02:27. Three fixes were pulled into the clone while
   it ran, each before the stage that reads it: fdb9ec3 (slow-edge
   buffering through the timer's objects, read first by the post-route
   stage), 5f74c26 (the ECO's two rounds and its hold report, read first by
   the ECO) and 30cbc82 (the clock report's empty-clock guard, rerun by hand
   on the same database after the run had stopped on it). Every figure below
   comes from the flow as it stood at 30cbc82.

``release-1.0b``
   ``make signoff`` at commit ba2c500 in a fresh clone, with the stages up to
   detailed routing copied from ``release-1.0`` (synthesis, floorplan, scan,
   grid, placement, clock tree, global and detailed route, and the extracted
   SPEFs of the routed database). ba2c500 changes only what the post-route
   repair and the ECO may use (sizes 1 and 2 left out), in the procedure
   ``repair_routed``. Detailed routing sources the same file but not that
   procedure, so the copied stages are what a clean build of ba2c500 makes. From the post-route stage on,
   everything was rebuilt: post-route repair, final, GDS, views, the own
   checks, the ECO and both sign-offs.

``release-1.0c``
   ``make signoff`` in a clean clone of commit 802db61 (the release 1.0
   commit, whose flow and check scripts are those of ba2c500) with an empty
   build folder, started at 05:53 of the next session and run to its end
   without any change. It reproduced release-1.0b to the last figure:
   ``SIGNOFF PASS sorong_pcl-base: 29 passed``, setup +0.014425 ns and hold
   +0.033111 ns, and ``SIGNOFF PASS sorong_pcl-eco: 30 passed``, setup
   +0.036952 ns, hold +0.01596 ns and 0.8912% of cells touched. Its own
   checks passed except the clock report (0.441 ns base, 0.435 ns ECO), so
   ``make signoff`` ended with status 2 after 2 hours 23 minutes.

``release-1.0b``
----------------

This is the build whose figures release 1.0 states.

The base
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed, 289 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  drc          3 of 3 items passed, 2021 s

=====================================  ===================================
figure (sign-off)                      base of release-1.0b
=====================================  ===================================
placed cells, cell area                39,381, 750,617 um2
utilization                            49.59% (make utilization)
setup WNS, slow, func                  +0.014 ns
hold WNS, fast, func and shift         +0.033 ns
hold WNS, slow, func                   +0.128 ns
worst transition at slow               0.535 ns (``u_lane0.u_bitmap_rev``
                                       ``B_ADDR[3]``, limit 0.595 ns)
clock latency (mean, slow)             2.639 ns
sign-off's clock skew, port skew       0.420 ns, 0.211 ns
clock slew at typical                  125.6 ps
power on the workload, clock share     74.27 mW, 22.68 mW
static IR drop, VSS and VDD            0.053% (0.639 mV), 0.049% (0.582 mV)
DRC, router markers, LVS               0, 0, clean
=====================================  ===================================

Own checks of the base: scan shift (passed), SRAM pin reset (passed),
four-state reset simulation (passed), utilization (49.59%, passed), each
fault run failing as it must, and the clock report:

.. code-block:: text

   register core_clk func slow: 6508 flops, arrival 2.532 to 2.972 ns, mean 2.770, skew 0.441 ns
   clock-report: FAIL, core_clk register skew 0.441 ns at slow in func, over 0.30 ns

``signoff run signoff/sorong_pcl.toml -D variant=base --release``, run after
the recording run had written runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

A first ``--release`` run, started beside the recording run, failed only its
``record`` check ("13 figures are not in runs/signoff.csv"), because it read
the file before the recording run had written the new figures.

The ECO
~~~~~~~

The ECO started from this build's base, in two rounds (round 1: 246 pins over
transition, 6 slow edges buffered, 715 nets routed again; round 2: 21 pins,
42 nets).

.. code-block:: text

   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===================================
figure (sign-off)                      ECO of release-1.0b
=====================================  ===================================
setup WNS, slow                        +0.037 ns
hold WNS, 60 ps uncertainty            +0.016 ns (fast), +0.115 ns (slow)
worst transition at slow               0.535 ns (``u_lane0.u_bitmap_rev``
                                       ``B_ADDR[3]``, limit 0.595 ns)
cells added, resized, moved, removed   141, 146, 64, 0 (goal eco_touched_pct
                                       0.89%, at most 4)
frozen logic, clock tree, pins, pin    0 changes each
order, outline, TopMetal1 and TopVia1
equivalence                            219 outputs, 6,552 registers and
                                       2,992 macro inputs proved equal to
                                       the synthesized netlist
clock slew at typical                  139.3 ps
power on the workload                  74.33 mW
static IR drop, VSS and VDD            0.053%, 0.049%
DRC, router markers, LVS               0, 0, clean
=====================================  ===================================

Own checks of the ECO: ``make eco-frozen`` passed (12 SRAMs and every grid
shape unchanged, 291 standard cells touched, 0.74% of 39,381, 2 delay cells
of 32.7 um2), and its fault run failed on the moved SRAM as it must;
``make eco-hold-report`` found no hold buffer added by the ECO; the scan
shift on the ECO's netlist passed; the clock report read 0.435 ns of register
skew at slow, over the target, with the base's tree unchanged.

``signoff run signoff/sorong_pcl.toml -D variant=eco --release``, run after
the recording run had written runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS sorong_pcl-eco: 31 passed; not applicable: rebuilt, levels, faults

Its first ``--release`` run, started beside the recording run, failed only
``record`` ("14 figures are not in runs/signoff.csv"), as the base's did. A
``--release`` run leaves the kit's extra DRC rules out at this size ("the
kit's extra rules were not run: this is a release of over 10,000 cells"); the
``make signoff`` runs of both revisions passed DRC with them.

Duration
~~~~~~~~

``make signoff`` of release-1.0 took 2 hours 1 minute (02:27 to 04:28) and
that of release-1.0b 1 hour 11 minutes from the post-route stage (04:10 to
05:21), on 15 cores with other runs beside them. Both ended with a failing
status, release-1.0 on the base's electrical check and the clock report,
release-1.0b on the clock report alone.

``release-1.0``
---------------

The base
~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL sorong_pcl-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_lane1.u_bank2.u_sram/A_DIN[25] 1.581 ns (at most 0.5952), u_lane1.u_bank2.u_sram/A_ADDR[4] 0.8446 ns (at most 0.5952)

Every other check passed, DRC with the kit's main and extra rules (0
markers), LVS, antennas, both modes' slack at every corner, clocks, power and
IR drop. The five pins are SRAM inputs whose nets the post-route repair
split. repair_design, working from wire-load models on routed nets
(``EST-0027``), drove 181 fF of wire into ``u_lane1.u_bank2.u_sram/A_DIN[25]``
from a new size-1 buffer (``wire17820``). The ECO trials had shown the same
cause, and the ECO already left sizes 1 and 2 out. Commit ba2c500 moves that
rule into the post-route repair as well.

The fix was checked on this database: the post-route and final stages of
ba2c500 were run again from this build's routed database and SPEFs, and
sign-off's electrical and slack checks were run on the result (run
``fixcheck``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 94 s
   PASS  slack        36 of 36 items passed, 95 s

``wire17820`` came out as a size-8 buffer there. The same run with
``--release`` on this build's base gave ``SIGNOFF FAIL``, 29 passed, failed
``electrical`` (the DRC of a release run leaves the kit's extra rules out at
this size, so it counts one check more as passed).

=====================================  ===================================
figure (sign-off)                      base of release-1.0
=====================================  ===================================
die                                    2,688.00 x 1,685.88 um (4.532 mm2)
width to height                        1.594
placed cells, cell area                39,380, 750,394 um2
utilization                            49.58% (make utilization)
setup WNS, slow, func                  +0.012 ns
hold WNS, fast, func and shift         +0.033 ns
hold WNS, slow, func                   +0.128 ns
clock latency (mean, slow)             2.638 ns
sign-off's clock skew, port skew       0.420 ns, 0.211 ns
clock slew at typical                  125.5 ps
power on the workload, clock share     74.27 mW, 22.68 mW
static IR drop, VSS and VDD            0.053% (0.639 mV), 0.049% (0.582 mV)
DRC, router markers, LVS               0, 0, clean
=====================================  ===================================

Own checks of the base: scan shift through all eight chains in three clock
phasings (passed), the SRAM pin reset check (passed), the four-state reset
simulation (passed, 2,310 cycles), utilization (49.58%, passed), each with its
fault run failing as it must. The clock report stopped on a script error in
the run and was run again at 30cbc82 on the same database:

.. code-block:: text

   register core_clk func slow: 6508 flops, arrival 2.531 to 2.972 ns, mean 2.770, skew 0.440 ns
   clock-report: FAIL, core_clk register skew 0.440 ns at slow in func, over 0.30 ns
   register qm_clk func slow: 44 flops, arrival 1.119 to 1.153 ns, mean 1.131, skew 0.033 ns
   register core_clk func fast: 6508 flops, arrival 1.132 to 1.296 ns, mean 1.217, skew 0.164 ns
   register qm_clk func fast: 44 flops, arrival 0.495 to 0.509 ns, mean 0.501, skew 0.014 ns

The ECO
~~~~~~~

The ECO started from this build's base, with its five slow SRAM inputs, and
mended them with the rest of the production stepping's transition misses.

.. code-block:: text

   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run signoff/sorong_pcl.toml -D variant=eco --release:
   SIGNOFF PASS sorong_pcl-eco: 31 passed; not applicable: rebuilt, levels, faults

=====================================  ===================================
figure (sign-off)                      ECO of release-1.0
=====================================  ===================================
setup WNS, slow                        +0.039 ns
hold WNS, 60 ps uncertainty            +0.016 ns
worst transition at slow               0.535 ns (``u_lane0.u_bitmap_rev``
                                       ``B_ADDR[3]``, limit 0.595 ns)
cells added, resized, moved, removed   148, 148, 64, 0 (0.91% of the base)
frozen logic, clock tree, pins, pin    0 changes each
order, outline, TopMetal1 and TopVia1
equivalence                            219 outputs, 6,552 registers and
                                       2,992 macro inputs proved equal to
                                       the synthesized netlist
power on the workload                  74.34 mW
DRC, router markers, LVS               0, 0, clean
=====================================  ===================================

Its own checks: ``make eco-frozen`` passed (12 SRAMs and every grid shape
unchanged, 303 cells touched, 0.77%, 2 delay cells of 32.7 um2), and its
fault run failed on the moved SRAM as it must; ``make eco-hold-report`` found
no hold buffer added by the ECO; the scan shift on the ECO's netlist passed;
the clock report read 0.435 ns of ``core_clk`` register skew at slow, over
the 0.30 ns target, since the ECO keeps the base's tree.
