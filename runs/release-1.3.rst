Release 1.3 build
=================

``release-1.3`` is ``make signoff`` in a clean clone of commit 8b0d221 with
an empty build folder, started at 01:12 on 2026-12-24. Nothing was pulled
into the clone.

``make signoff`` ended at 03:15 with status 0. Both revisions got SIGNOFF
PASS, every own check passed with its fault run failing as it must, and
signoff/pending is empty.

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks and reports of the base, from the run's log:

.. code-block:: text

   utilization: 50.03% (cells 701389 um2, SRAMs 1430901 um2, core 4261935 um2, die 2646.72 x 1659.42 um)
   register core_clk func slow: 6508 flops, arrival 1.904 to 2.201 ns, mean 2.099, skew 0.297 ns
   register core_clk func fast: 6508 flops, arrival 0.809 to 0.991 ns, mean 0.915, skew 0.182 ns
   clock cells total                   1396
   clock nets 1622, largest fanout 8 on clktrunk_net_t3223
   clock network 14.359 mW of 65.494 mW for the block
   area-breakdown: 701389.0 um2 in 28 causes

Sign-off's figures of both revisions are in runs/signoff.csv (written by
``--record`` in this run), the area by cause and the comparison with release
1.2 in runs/area.rst, and the ECO's record in runs/eco.rst. The flow's own
stage reports of the base read -0.941 ns of setup before and +0.027 ns after
the global-route repair, with 0 overflow after 24 extra iterations of the
first route, and -0.286 ns at the start and +0.072 ns at the end of the
post-route repair. The layout picture runs/routed.png and the integration
tables of doc/integration.rst come from this run's base.

Runs before it
--------------

Three clean runs of the release 1.3 flow came before it, each stopped by a
fault that the next commit mends:

- ``release9`` on commit 8bf8253 (the area recovery and the new outline)
  stopped at the power grid: on the new core the 40 um rows between the east
  bitmaps and the east bank column got no ``VSS`` stripe at the TopMetal1
  offset of 12.6 um (PDN-0179). Commit bc82d0f takes the first offset, from
  12.6 um outwards in steps of 1.26 um, at which every rail reaches both nets
  (16.38 um), and regenerates the sign-off feed points for it.
- ``release9`` on commit bc82d0f stopped at global route: the first route
  ended with 42 overflow (GRT-0116) where each lower bank channel's nets
  leave it between the bitmaps and bank 2. On that run's tree-stage
  database the same route with 10% of the Metal4 and Metal5 tracks held back,
  instead of 15%, ended with 0 overflow; a soft placement blockage over the
  exits alone (trial expI, from the floorplan) left 24. Commit eec95a1 takes
  the 10%.
- ``release-1.3b`` on commit eec95a1 ran to the final database and ended the
  base at -0.344 ns of setup at slow, on 12 ``u_rewrite.out_data``
  registers. The post-route repair's electrical repair, with buffer sizes 1
  and 2 dont_use, had put a ``sg13g2_dlygate4sd3_1`` (1.31 ns) as a fanout
  buffer behind ``u_rewrite.s8_valid``, and the setup repair timed its new
  nets as ideal. Commit 8b0d221 leaves delay cells to hold repair alone in
  the routed repairs (flow/incremental.tcl), which the ECO uses too. The
  post-route stage of release-1.3b, run again from its ``9_clock`` database
  with that commit, ended at +0.072 ns of setup at slow and +0.012 ns of hold at fast (the flow's final report; trial fixtest in runs/runs.csv). That run's sign-off was stopped.

