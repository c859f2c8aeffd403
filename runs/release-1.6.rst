Release 1.6 build
=================

Release 1.6 mends two faults that every revision's RTL carried, gives the
hand-off functional SDC one writer, and closes the speed grade's clock pin
edges at the typical corner. Every level was laid out again from the mended
RTL. Run release-1.6 (``make signoff`` of commit bc23d12) signed off
every level but the ECO, whose sign-off the kernel stopped for lack of
memory; run release-1.6b (``make signoff`` of the release commit 23b51b0,
which starts four tools a sign-off run) signed off all four and exited 0.
A trial build of the mended RTL came first.

The two RTL faults
------------------

An illegal Q.922 address (EA = 1 in octet 1) completed at octet 1 in the
header context. A frame C starting in byte lane 15 of a word in which two
other addresses complete (A's four-octet address from lane 13 of the word
before, and B's two-octet address) then completed a third address in that
word, and only two lookup lanes exist, so C's lookup was lost. C's header
window completed in the port's next word, where the descriptor takes the
port's result register, which still held B's hit: C left with ``miss`` 0
and B's queue and class, and ``MISSES`` did not count it. Commit 1639a4a
gives the lookup of such an address the slot of octet 4
(``lookup_end`` in rtl/pcl_pkg.sv, used by rtl/header_context.sv). The key
and the header check still treat the address as illegal.

``qm_cong_ready`` (``u_cong.ready_q``, also the bitmap-ready flag) had only
a synchronous clear. It stayed 1 until the first ``qm_clk`` edge after
``qm_rst_n`` fell, so an update offered at that edge was taken into a
resetting side, and with ``qm_clk`` stopped it kept its power-up value, so
frames could be marked from the bitmaps' power-up contents. Commit 1639a4a
clears it as the synchronized qm reset asserts, the change that
eco/g125_reset.patch had made to the grade's copy alone; that patch is no
longer applied.

The bench gained cases that fail on the RTL before 1639a4a and pass after
it, for the base bench and the fix's patched bench (commits 826a7cd,
f7dbe6a, a48b505, bc23d12; doc/verification.rst). The first lines of the
failing runs on the old RTL:

.. code-block:: text

   desc0 port 0 queue 78d class 6 miss 0, expected frame 309: 0 200 2 1
   qm_cong_ready still high 0.05 ns after qm_rst_n fell
   STATUS bit 1 reads 1 with qm_clk stopped in qm reset
   24 frames marked with qm_clk stopped in qm reset
   17 frames marked before the qm side left reset

The last is the power-up case with ``qm_clk`` held still, which fails only
from a start of all ones (Verilator ``+verilator+rand+reset+1``), because
registers start at 0 in the RTL bench. On the mended RTL the base bench
passed its 12 runs with mutants 30 of 30 and 19 of 20 and coverage 100% of
lines and 99.56% of branches (commit a48b505).

The hand-off SDC
----------------

flow/views.tcl wrote views/sorong_pcl_func.sdc in the slow Liberty session
before the final parasitics were read, and flow/view_sdc.tcl wrote the same
file after reading them, so which one was handed over followed make's
order. Only flow/view_sdc.tcl writes it now (commit 1639a4a).

Trial build
-----------

``trial-1.6`` is ``make final`` and ``make g125-final`` in a clean clone of
commit 1639a4a, with the post-route clock trim of before. Both closed:

=========================  ==========  ==========  ========================
revision                   setup, ns   hold, ns    cells with spares, um2
=========================  ==========  ==========  ========================
base (40 ps hold margin)   +0.116      +0.012      705,412
grade                      +0.086      +0.019      730,195
=========================  ==========  ==========  ========================

Global routing left the base's header error family at -0.145 ns and the
grade's lane 1 bank reads into ``entry3_q`` at -0.124 ns; the post-route
repair and sizing rounds closed both. The grade's routed tree had the
registers ``u_lane0.entry0_q`` again at up to 162.2 ps at typical on its
final database (155.7 ps after the clock trim), the fault that failed
release-1.5e's clock check, read in a timing session with the typical corner
alone loaded.

The clock pin edges
-------------------

Cause: sign-off holds register clock pins to 150 ps at typical, while the
flow loads slow and fast and repaired clock edges to 0.2 ns at slow by
sizing alone. The ``entry0_q`` leaf of lookup lane 0 spreads its registers
so far that the wire makes the edge, and the leaf was already at size 16.
Fix (commit c21b26a): the post-route clock trim works to 0.185 ns at slow
(such a wire edge reads about 0.78 of its slow value at typical), and a
leaf at its largest size that is still over has the half of its registers
farther from it moved to a copy of the leaf at their centre, on the same
branch net. The trial's grade was rebuilt from its routed database with
the new trim (trial t-clock):

.. code-block:: text

   clock edges: clkleaf_core_clk_163_0 at 0.210 ns split, 4 of its loads to clkleaf_core_clk_163_0_split
   clock edges: 14 buffers made larger and 1 split for edges over 0.185 ns
   clock spread core_clk: 6492 registers from 1.948 to 2.186 ns, mean 2.053, skew 0.238 ns

==============================  ==============  ===============
grade, final database           trim of before  trim of c21b26a
==============================  ==============  ===============
worst register clock pin, typ   162.2 ps        120.6 ps
setup, slow                     +0.086 ns       +0.087 ns
hold                            +0.019 ns       +0.019 ns
==============================  ==============  ===============

A first try split buffers above the leaves as well (``clktrunk_t1`` and
three more), which would unbalance the trunk; it was stopped, and only
leaves are split.

Run release-1.6
---------------

``release-1.6`` is ``make signoff`` in a clean clone of commit bc23d12 with
an empty build folder, started by ``scripts/release_run.sh release-1.6``:

.. code-block:: text

   run release-1.6
   commit bc23d12ad72583b4bef885ffb7446976adb878a7
   tracked files changed from the commit: 0
   start 2026-12-25T12:08:25Z
   end 2026-12-25T15:31:32Z
   exit 2


Every stage of every level was built, and every own check passed with its
fault run failing as it must. The ECO's sign-off did not finish: with the
base's, the fix's and the grade's sign-off runs going beside it, each
starting up to eight tools (their DRC decks take about 2 GB apiece), the
machine ran out of memory and the kernel stopped it:

.. code-block:: text

   Out of memory: Killed process 19800 (python3) total-vm:10714280kB, anon-rss:5898808kB
   Killed
   make[1]: *** [Makefile:316: signoff-eco] Error 1

Its tools that were still running were stopped by hand, and the ECO's
sign-off was started again alone in the same clone, on the same databases,
with four tools at once (``signoff run signoff/sorong_pcl.toml -D
variant=eco --record -j 4``), which was stopped unfinished. Commit
23b51b0 sets four tools for every sign-off run of ``make signoff``; run
release-1.6b, below, is a whole run with that setting.

The verdicts of the run:

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record
   dropin: passed

When this record was written, the ECO's sign-off run again had passed
22 checks (lock, design, size, structure, placement, crossings, equiv, antenna, frozen, grid, routing, lvs, parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc, macros, power), and bench, coverage, mutants, the gate-level runs,
rtl, IR drop and DRC were still running. The ECO is therefore not signed
off by this run. Its own checks (``make eco-frozen``, ``make
spares-frozen``, the scan shift and the reset simulations) passed.

===================================  ============  ============  ============
figure (sign-off)                    base          fix           grade
===================================  ============  ============  ============
setup WNS at slow, both modes        +0.120 ns     +0.157 ns     +0.087 ns
hold WNS, slow and fast              +0.012 ns     +0.016 ns     +0.019 ns
worst register clock pin at typical  117.7 ps      119.1 ps      120.6 ps
power on the workload                65.19 mW      65.34 mW      72.12 mW
static IR drop                       0.070%        0.070%        0.103%
standard cells with spares (um2)     705,491       711,123       730,401
mutants, all and control             30/30, 19/20  30/30, 19/20  30/30, 19/20
===================================  ============  ============  ============

Coverage was 100% of lines (768 of 768) and 99.56% of branches (225 of 226)
in each, the one arm missed being the unreachable one of
doc/verification.rst. The base's own clock report read a register skew of
0.203 ns at slow and 0.143 ns at fast, 2.098 ns of mean insertion at slow and
1,419 clock buffers; the grade's 0.257 and 0.195 ns, 2.053 ns and 1,465.


The base and the grade came out of the flow as the trial did, the grade
with the split leaf of trial t-clock: base setup +0.120 ns and hold
+0.012 ns (40 ps), grade setup +0.087 ns and hold +0.019 ns in the flow's
final reports. The ECO touched 570 cells (1.55%) and added 16 hold buffers
(261.3 um2), and the fix rerouted 103 nets with no cell added, removed,
moved or resized.

Run release-1.6b
----------------

``release-1.6b`` is ``make signoff`` in a clean clone of commit 23b51b0
(the RTL, bench and flow of bc23d12, with ``SIGNOFF_FLAGS`` set to
``--record -j 4``) with an empty build folder, started by
``scripts/release_run.sh release-1.6b``:

.. code-block:: text

   run release-1.6b
   commit 23b51b02dfde9a704f67aa2f2ce01a5cbb918c62
   tracked files changed from the commit: 0
   start 2026-12-25T16:24:31Z
   end 2026-12-25T19:32:24Z
   exit 0

The verdicts, from build/release-1.6b.log:

.. code-block:: text

   SIGNOFF PASS sorong_pcl-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record
   dropin: passed
   dropin-fault: the check failed on the moved pin and on the moved SRAM, as it must

Every own check passed, and each fault run failed as it must (among them
``clock-power-fault``, ``eco-frozen`` on a moved SRAM, ``scan-shift`` with
6 of 24 chain shifts bad, ``reset-sim`` with 2 outputs unknown, and
``sram-pin-reset`` with one flop of 753 reset). ``make g125-bench-115``
passed its design, bench, mutants and coverage checks at 8.695 ns (its
verdict reads PARTIAL, since it runs only those four).

The flow is deterministic at its fixed thread count: base, fix and grade
came out with run release-1.6's sign-off figures to the last digit, and the
ECO's flow report again read 570 cells touched (1.55%) and 16 hold buffers.

===================================  ============  ============  ============  ============
figure (sign-off)                    base          eco           fix           grade
===================================  ============  ============  ============  ============
setup WNS at slow, both modes        +0.120 ns     +0.157 ns     +0.157 ns     +0.087 ns
hold WNS, slow and fast              +0.012 ns     +0.016 ns     +0.016 ns     +0.019 ns
worst register clock pin at typical  117.7 ps      119.1 ps      119.1 ps      120.6 ps
power on the workload                65.19 mW      65.31 mW      65.34 mW      72.12 mW
clock network power (own check)      14.09 mW      14.11 mW                    15.82 mW
static IR drop, worst rail           0.070%        0.070%        0.070%        0.103%
standard cells with spares (um2)     705,491       711,123       711,123       730,401
mutants, all and control             30/30, 19/20  30/30, 19/20  30/30, 19/20  30/30, 19/20
line coverage                        768 of 768    768 of 768    768 of 768    777 of 777
branch coverage                      225 of 226    225 of 226    225 of 226    225 of 226
===================================  ============  ============  ============  ============

Sign-off's frozen check counted the ECO's changes as 178 cells added, 0
removed, 358 resized and 166 moved with 1,398 nets rerouted, which it
records as 1.91% of cells (``eco_touched_pct``, limit 4%); the own check
``make eco-frozen`` counts each cell once, 570 (1.55%), and its 212 added
cells include 34 antenna diodes. For the fix, sign-off counted no cell
added, removed, resized or moved and 107 nets rerouted; the fix's own
record reads 103.

Memory was sampled with ``free`` once a minute through the run and every
15 s for ten minutes round the peak. The four sign-off runs' DRC decks
(about 2.5 GB apiece for the largest) and the sign-off processes (4 to 6 GB
each) went side by side at about 18:50; the least available memory read
was 1,000 MB (47,326 MB used of 48,327 MB, at 18:53:47 UTC). No process
was stopped by the kernel.

runs/routed.png was redrawn from this run's base (``make routed-image``).
``make g125-image`` on this run's grade wrote a runs/grade-125.png
identical, byte for byte, to release-1.6's.
