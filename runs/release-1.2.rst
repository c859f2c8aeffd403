Release 1.2 build
=================

``release-1.2`` is ``make signoff`` in a clean clone of commit 665e820 with
an empty build folder, started at 19:05 and ended at 21:05 with status
2. Nothing was pulled into the clone. The status is not 0 because
``make utilization`` fails and ``make eco-hold-report`` stopped (below).
Both revisions got SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record

One build came before it. ``release-1.2a`` (a clean clone of b006195) failed
sign-off's clock check in both revisions: 32 register clock pins of the base
saw up to 168 ps at typical, against 150 ps, behind size-4 leaves over
scattered registers (the out_* and s0_* pin registers under the north edge,
and SRAM read registers along the banks). The trim may make a leaf smaller,
and nothing held its edge. Commit 665e820 sizes up every tree buffer whose
loads see more than 200 ps at slow, which is about 120 ps at typical, after
both trims. Every other check of the release-1.2a base passed, with 65.6 mW
on the workload and 14.1 mW in the clock network, and its ECO's own checks
passed before its sign-off was stopped.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 is run release-1.1 (commit dd8c86c). Clock figures are from
``make clock-report`` and ``make clock-cells`` on the final databases, and
power from sign-off's per-instance table, summed by ``make clock-power``.

=========================================  ===========  ===========
figure                                     release 1.1  release 1.2
=========================================  ===========  ===========
clock buffers, inverters and delay cells   5,076        1,374
clock gates                                92           225
``core_clk`` register skew, slow           0.183 ns     0.248 ns
``core_clk`` register skew, fast           0.104 ns     0.151 ns
mean register insertion delay, slow        2.939 ns     2.109 ns
mean register insertion delay, fast        1.289 ns     0.923 ns
clock slew at typical (sign-off)           passed       120.9 ps
clock network power (with gates)           27.97 mW     14.17 mW
block power on the workload                79.57 mW     65.68 mW
setup WNS, base                            +0.099 ns    +0.130 ns
hold WNS, base                             +0.030 ns    +0.013 ns
cell area, base                            779,014 um2  718,372 um2
utilization                                50.23%       48.85%
setup WNS, ECO                             +0.087 ns    +0.123 ns
hold WNS, ECO (60 ps uncertainty)          +0.015 ns    +0.017 ns
cells touched by the ECO                   0.86%        0.92%
hold buffers of the ECO (frozen check)     2            15
hold buffer area of the ECO                0.00%        0.03%
ECO power on the workload                  79.62 mW     65.75 mW
ECO clock network power                    27.97 mW     14.17 mW
=========================================  ===========  ===========

========================  ===========  ===========
clock cell master         release 1.1  release 1.2
========================  ===========  ===========
``sg13g2_buf_16``         686          158
``sg13g2_buf_8``          716          537
``sg13g2_buf_4``          1,774        679
``sg13g2_buf_2``          1,275        0
``sg13g2_buf_1``          4            0
``sg13g2_dlygate4sd1_1``  237          0
``sg13g2_dlygate4sd2_1``  43           0
inverters (sizes 1-16)    341          0
all of the above          5,076        1,374
clock gates               92           225
========================  ===========  ===========

The tree has a quarter of the cells, no delay cell and no size-2 buffer, and
the register mean arrives about 0.8 ns earlier at slow. The clock network
takes 22% of the block power, against 35% in release 1.1. The ECO
leaves the tree as it is, so its clock figures follow the base.

Review points
-------------

* Hold margin: the base's post-route hold margin is 10 ps, set from the
  spread that rerouting caused in release-1.1 (runs/setup-hold.rst). The base
  came out at +0.013 ns, so the ECO's 60 ps read -0.007 ns and the ECO
  mended it with 11 hold buffers of the resizer (runs/eco.rst).
* ``scan_en`` is timed in the shift mode as a tester input, 12 ns at most
  and 0 ns at least after the mean clock arrival (constraints/shift.sdc).
  Sign-off's shift mode now times 36,141 endpoints, against 28,290.
* doc/integration.rst gives release-1.2's clock arrivals, power and IR drop,
  and its pin and SRAM tables were written again from the release database
  (unchanged, because the floorplan is).
* flow/floorplan.tcl reads the SRAM sizes from the masters. The floorplan
  database came out byte-identical.
* The reset simulation reads lookup lane 1's banks and fails unless all eight
  table read registers leave X.
* Nothing was pulled into the release build.

Not done
--------

* Utilization is 48.86% against 49 to 51%. The outline was fixed at RTL
  freeze for 768,799 um2 of cells, and the new tree took about 60,000 um2
  out. An outline at 50% for the new area would be a die near 4.43 mm2,
  under the specification's 4.44 mm2 bound, and a new outline would move
  every pin and SRAM that chip integration has placed. The miss stands in
  signoff/pending.
* ``make eco-hold-report`` failed in the run: a hold buffer fed an SRAM
  pin's antenna diode first, and the report's new summary by endpoint kind
  stopped on that pin's infinite slack. Commit efb6552 fixes the report, and
  its table in runs/eco.rst comes from the fixed script run by hand on the
  release databases, not from the release run.
* In release-1.2a the base ended at +0.042 ns of hold and its ECO needed no
  hold buffer. That build is not the release.
