Release 1.1 build
=================

``release-1.1`` is ``make signoff`` in a clean clone of commit 672b354 with
an empty build folder, started at 09:11 and ended at 11:11 with status 0.
Commit abf6d0c was pulled into the clone at 09:40, while detailed routing
ran. It changes only ``repair_routed`` in flow/incremental.tcl, which the
post-route stage and the ECO call and no earlier stage does, so every stage
of the run is what a clean build of abf6d0c makes. Its post-route and final
stages gave the same slack, to the last digit, as the trial on the
``clock-rebalance`` database.

Two builds came before it. ``release-1.1a`` (a clean clone of 455ec18, with
212771d pulled in before its post-route stage) failed sign-off's slack check
at -0.004 ns, and ``release-1.1b`` (a clean clone of 212771d) was stopped in
its post-route stage once that cause was known (runs/setup-hold.rst).

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===================  ===================
figure (sign-off)                      base                 ECO
=====================================  ===================  ===================
setup WNS, slow                        +0.099 ns            +0.087 ns
hold WNS                               +0.030 ns            +0.015 ns
cell area                              779,014 um2          782,150 um2
utilization (make utilization)         50.23%               frozen outline
power on the workload                  79.57 mW             79.62 mW
``core_clk`` register skew, slow       0.183 ns             0.184 ns
cells touched by the ECO                                    0.86%
hold buffers added by the ECO                               2
=====================================  ===================  ===================

Own checks of the base, all passed with each fault run failing as it must:
scan shift (8 chains, three clock phasings), SRAM pin reset, reset
simulation on the synthesized and the routed netlist, utilization, and the
clock report:

.. code-block:: text

   register core_clk func slow: 6508 flops, arrival 2.862 to 3.045 ns, mean 2.939, skew 0.183 ns
   register core_clk func fast: 6508 flops, arrival 1.246 to 1.350 ns, mean 1.289, skew 0.104 ns

Own checks of the ECO: eco-frozen passed (its fault run failed on the moved
SRAM), eco-hold-report found 2 hold buffers with no endpoint of negative
setup slack, scan shift and the routed reset simulation passed, and the
clock report read 0.184 ns.

Release 1.0's power was 74.27 mW; the 5.3 mW more is the second clock
balance's cells. The integration notes' clock latency figures are those of
release 1.0 and were not regenerated for this build.
