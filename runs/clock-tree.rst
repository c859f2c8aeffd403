Clock trees built from the floorplan
====================================

Runs ``clock-builder`` (the tree builder alone) and ``clock-balanced`` (the
committed flow/cts.tcl), both from the same placed database of the new
outline, and the base run ``base-closure`` after routing.

Cause
-----

In the first full pass (run signoff-base) the ``core_clk`` registers were
reached 1.99 to 2.85 ns after the pin at slow, 0.87 ns apart. The tree
builder puts the 92 clock-gate inputs and the 12 SRAM clock pins on one
"macro" tree and the free registers on another, builds each gated branch on
its own, and then balances the trees with chains of size-16 delay buffers on
its own estimate of their delays. A dump of every gate's input arrival and of
its registers' arrivals (the tree builder alone, placed parasitics at slow)
showed where the spread comes from.

.. code-block:: text

   u_lane1.u_read_gate0.u_cell     in=1.641 n=65  sinks 2.576..2.697
   u_word_delay.g_stage[2].u_gate  in=1.811 n=192 sinks 2.801..2.856
   u_decode.u_gate.u_cell          in=1.931 n=455 sinks 2.752..2.936
   u_host.gen_response_stage[3]    in=2.555 n=64  sinks 3.180..3.242
   u_host.gen_port_counter[0]...   in=2.613 n=16  sinks 3.144..3.151

Inside one gated branch the registers lie within 0.05 to 0.18 ns, but the
gates themselves are reached anywhere from 1.64 to 2.61 ns, and a branch of
192 registers spread along the whole north band adds about 1 ns where one of
16 adds 0.5 ns. The builder's balancing missed by up to 0.7 ns. The same dump
showed 15 branch buffers of the gated trees (side delay, the response stages,
the table request) driving 16 sinks, and every buffer at size 16.

Fix
---

flow/cts.tcl keeps the builder for the topology and then finishes the tree
with the steps of flow/clock_finish.tcl (removed in release 1.2).

* A size-16 buffer at each clock pin (``core_clk`` at the north centre,
  ``qm_clk`` on the east edge) drives the tree, so the pin sees one load.
* Every tree buffer over fanout 8 gets a copy that takes the east half of its
  loads, so each clock net meets the kit's limit in the tree itself.
* A buffer that drives only clock pins takes the smallest size (4, 8 or 16)
  whose edge stays under 100 ps at slow.
* Latency balance at slow on placed parasitics. Each gate's branch, each
  leaf of the free registers and each SRAM clock pin is a group entered at
  one pin. The target is the latest group's mean arrival, taken once before
  any delay goes in. Delay cells (``sg13g2_dlygate4sd1..3``, or a size-2
  buffer for the last step) go in ahead of each group's entry until its mean
  is within 50 ps of the target. The SRAM clock pins are aimed 0.3 ns ahead,
  because their reads bind and their address paths have over 4 ns to spare.
  A second pass takes every leaf as a group, gated or not, with 80 ps of
  tolerance, and trims the spread inside the large gated branches.

A first version reset the target every round, and it crept up by 40 ps a
round for twelve rounds without settling, because a group that overshot
became the new target for the rest (run ``base-closure`` before its restart
from the clock tree). With the target fixed once, the balance settles in six
rounds.

Result
------

Placed parasitics at slow, after the tree and before timing repair:

==============================  ===================  ===================
figure                          tree builder alone   committed flow
==============================  ===================  ===================
``core_clk`` registers          2.126 to 2.754 ns    2.893 to 3.142 ns
register skew                   0.628 ns             0.250 ns
``qm_clk`` registers            1.277 to 1.290 ns    1.422 to 1.454 ns
buffers over fanout 8           15                   0
size-16 tree buffers            1,923                623
size-8 and size-4 leaves        0                    1,285 (217 and 1,068)
balance cells                   0                    1,032 (863 size-2
                                                     buffers, 161 delay cells,
                                                     8 size-8 SRAM buffers)
==============================  ===================  ===================

.. code-block:: text

   clock balance core_clk: target 2.977 ns, set by u_lane1.u_bank1.u_sram
   clock balance core_clk round 0: 226 delay cells
   ...
   clock balance core_clk round 6: 0 delay cells
   clock spread core_clk: 6508 registers from 2.893 to 3.142 ns, skew 0.250 ns

After routing
-------------

``make clock-report`` on the routed base of ``base-closure-1``, with the
extracted parasitics of each corner:

.. code-block:: text

   register core_clk func slow: 6508 flops, arrival 2.532 to 2.972 ns, mean 2.770, skew 0.440 ns
   clock-report: FAIL, core_clk register skew 0.440 ns at slow in func, over 0.30 ns
   register qm_clk func slow: 44 flops, arrival 1.120 to 1.154 ns, mean 1.131, skew 0.034 ns
   register core_clk func fast: 6508 flops, arrival 1.132 to 1.296 ns, mean 1.217, skew 0.164 ns

==================================  ===============  ================
figure, slow                        signoff-base     base-closure-1
==================================  ===============  ================
``core_clk`` register skew          0.87 ns          0.440 ns
sign-off's ``clock_skew_ns``        0.79 ns          0.419 ns
sign-off's port register skew       (passed)         0.211 ns (limit 0.5)
clock slew at typical               (passed)         125.5 ps (limit 150)
clock power on the workload         28.8 mW          22.7 mW
==================================  ===============  ================

The skew halved, but it misses the 0.30 ns target after routing. The balance
works on placed parasitics, and the routed clock nets (detours around the
bank channels, the extracted via resistance) spread the leaves by another
0.2 ns that it cannot see. The release run's figures are in
runs/release-1.0.rst, and the miss stands in signoff/pending as
``clock_skew``.

Three attempts were made at the tree stage: the builder's own latency
balance (0.628 ns placed, 0.87 ns routed in the first pass), the group
balance of the gated branches and free leaves (0.328 ns placed), and the same
with the leaf trim (0.250 ns placed, 0.440 ns routed). The next step is a
second balance on extracted parasitics, in the post-route stage, before the
nets that it touches are routed again.

Fourth attempt: a second balance after routing
----------------------------------------------

Run ``clock-rebalance`` took the routed database and SPEFs of a clean build
of commit 802db61 and ran the new stage ``make clock-balance``
(flow/clock_rebalance.tcl, removed in release 1.2) on them. The registers of each leaf buffer are a
group, and each group's mid-point is read on the extracted parasitics at
slow. A common centre is chosen as the one that gives the least predicted
register spread once the chains are in, and every group that lies early of
it by at least half a head's delay gets a chain ahead of its leaf buffer.

The chain's head has the leaf buffer's own size, so the net ahead of it keeps
its load. In a first trial on placed parasitics (the tree-stage database)
the chains began with a size-2 buffer or a delay cell, and the 13 fF that
each took off a size-16 leaf's input sped up the net ahead, so that leaves
already balanced on it moved by up to 0.13 ns and the spread came out at
0.202 ns against 0.114 ns predicted. With the head at the leaf's size the
same trial gave 0.146 ns. Delay cells follow the head, and each
chain is then stepped on its own measured delay from the head to the leaf
buffer's output, which does not depend on the new nets' missing parasitics.
The SRAM clock pins are aimed 0.3 ns ahead of the centre through the buffer
that drives them.

.. code-block:: text

   clock spread core_clk: 6508 registers from 2.532 to 2.975 ns, skew 0.444 ns
   clock rebalance: centre 2.932 ns, predicted register spread 0.115 ns with 1966 cells
   clock rebalance: head sg13g2_buf_4 0.126 ns, median of 666
   clock rebalance core_clk: 1231 leaves given a chain
   clock rebalance core_clk: chain error -0.070 to 0.088 ns
   incremental: 2093 nets rerouted

The first trial left the SRAMs out. They then stood 0.72 ns ahead of the
registers instead of 0.3 ns, and a bitmap SRAM's ``B_MEN`` failed setup by
0.42 ns before repair. With the SRAMs aimed as well, ``make clock-report`` on
the routed, extracted result read:

==================================  ===============  ================
figure                              before           after
==================================  ===============  ================
``core_clk`` register skew, slow    0.444 ns         0.183 ns
``core_clk`` register skew, fast    0.164 ns         0.104 ns
register mean arrival, slow         2.770 ns         2.939 ns
SRAMs ahead of the register mean    0.49 to 0.72 ns  0.27 to 0.36 ns
==================================  ===============  ================

The price is about 2,000 cells and 0.17 ns more insertion delay, which the
5% clock derate turns into a few ps more pessimism on paths between leaves
that have different chains. The trial's final stage then read setup
-0.004 ns on one path, which the post-route repair's setup margin (now
100 ps) covers.

The release build ``release-1.1`` gave the same figures: 0.183 ns of register
skew at slow in the base and 0.184 ns in the ECO, and both revisions passed
sign-off (runs/release-1.1.rst). The ``clock_skew`` row is gone from
signoff/pending.

Not done
--------

The builder still adds its own dummy loads (366, mostly size-1 inverters)
and the delay chains at its root, which the balance then works around. The
tree was not rebuilt by hand as an H-tree from the pin, so the insertion
delay (about 3 ns at slow) is higher than a designed trunk would give.

Release 1.2: a tree built from the floorplan
--------------------------------------------

The release 1.1 tree met its skew by padding. In its base 5,075 buffers,
inverters and delay cells sat on the clock nets for 6,521 clock pins, 1,275
of them size-2 buffers and 280 delay cells, and they drew 27.7 mW of the
79.6 mW on the workload (sign-off's per-instance power). The mean register
insertion delay was 2.94 ns at slow.

The new tree (flow/cts.tcl and flow/clock_build.tcl) is balanced by its
structure. Every register is reached through the same stages below a trunk
entry:

==================  ======================================================
stage               cells
==================  ======================================================
entry               the clock gate (``sg13g2_slgcp_1``), or a size-4
                    buffer in its place for the 666 free registers
branch              one buffer (``clkg_*``), size 4 or 8 behind a gate
leaf                one buffer (``clkleaf_*``) for at most eight registers
==================  ======================================================

A gated branch is cut by halving its box into parts of at most 64 registers
within 500 um of half-perimeter, and every further part gets a copy of the
clock gate at the centre of its registers. The 92 gates became 225 (133
copies). The copies share the gate's enable, test enable and clock, and
sign-off's equivalence check proved a netlist with a copied gate equal to the
synthesized one before the tree was written. The 16 SRAM clock pins are
entered through two buffers (``clksram_*``), so they arrive one leaf stage
ahead of the registers.

The ``core_clk`` trunk is a quadtree over the 302 entries, four levels deep,
from a size-16 buffer at the north pin. Every node stands at the centre of
its box and drives the centres of its four quarters, so the wires to sibling
nodes have one length, and long wires get repeaters at equal steps (five in
all). An entry joins the tap of the cell it lies in, or the nearest tap with
room when a cell already holds eight. ``qm_clk`` (44 registers and four
bitmap ports on one branch) keeps the flow's tree builder, without its dummy
loads.

What spread is left is trimmed by sizing only. Trunk nodes, taps, branch
buffers and leaves whose registers arrive late of the median by more than
25 ps take the next size up (4, 8, 16), and early ones the next size down.
A clock gate is a size-1 driver, so a branch buffer behind it stays at size
8 at most. A step on a trunk node moves four taps at once and can overshoot,
so the sizes of the round with the least spread are kept. The trim runs at
the tree stage on placed parasitics, and again after detailed routing on the
extracted ones (flow/clock_trim.tcl, ``make clock-balance``), where a
resized buffer keeps its nets' parasitics.

Trials
~~~~~~

All trials start from the same placed database. Figures are ``core_clk``
registers on placed parasitics, except where marked routed.

==========================  ==========  ==========  ==========  ===========
run                         skew slow   skew fast   mean slow   clock cells
==========================  ==========  ==========  ==========  ===========
clock-builder-trunk (200)   0.541 ns    0.276 ns    2.745 ns    1,438
clock-builder-trunk (400)   0.701 ns    0.367 ns    2.392 ns    1,329
clock-quadtree              0.382 ns    0.183 ns    2.380 ns    1,359
clock-quadtree-trim         0.239 ns    0.136 ns    2.384 ns    1,374
tree-1.2-dev, routed        0.315 ns    0.200 ns    2.135 ns    1,374
trim-nodes, routed          0.226 ns                2.145 ns
==========================  ==========  ==========  ==========  ===========

* ``clock-builder-trunk`` kept the local branches and let the tree builder
  make the trunk over the entries, with 200 and 400 um between buffers. Its
  trunk put nine or ten size-16 buffers on every path and left the taps up to
  0.7 ns apart. With 200 um the pin also drove 0.17 pF of wire to the
  builder's root, with a 0.51 ns edge.
* ``clock-quadtree`` replaced that trunk with the quadtree. The taps came
  within 0.11 ns of each other, and the rest of the spread came from the
  stages below: a clock gate's stage takes 0.18 ns against 0.14 ns for the
  free registers' buffer, a branch buffer with one leaf 0.12 ns against
  0.18 ns with eight, and leaves over scattered SRAM read registers up to
  0.41 ns.
* ``clock-quadtree-trim`` added the trim of taps, branches and leaves. A
  first version also let branch buffers behind gates grow to size 16, which
  made those gates 50 ps slower, so they stop at size 8.
* ``tree-1.2-dev`` was a build of the flow through post-route repair with
  that trim at both stages. Routed, the taps spread wider (1.29 to 1.60 ns
  at slow, against 0.11 ns placed): the north taps, under the densest
  logic, came out about 0.15 ns late, and the trim without the trunk nodes
  reached 0.311 ns predicted and 0.315 ns measured.
* ``trim-nodes`` ran the trim with the trunk nodes above the taps on that
  routed database: 0.282, 0.226, 0.282 and 0.274 ns in four rounds. Keeping
  the best round gave 0.226 ns, and that is the committed trim.

Release result
~~~~~~~~~~~~~~

The release build (runs/release-1.2.rst) kept the trim's best round at
0.224 ns on placed parasitics, 0.279 ns after 12 leaves were sized up for
their edges, and 0.250 ns after the routed trim and its 9 edge repairs.
``make clock-report`` on the final databases:

.. code-block:: text

   register core_clk func slow: 6508 flops, arrival 1.958 to 2.207 ns, mean 2.109, skew 0.248 ns
   register core_clk func fast: 6508 flops, arrival 0.841 to 0.992 ns, mean 0.923, skew 0.151 ns
   register qm_clk func slow: 44 flops, arrival 1.043 to 1.063 ns, mean 1.053, skew 0.020 ns

``make clock-cells`` counted 1,374 buffers (158 of size 16, 537 of size 8,
679 of size 4) and 225 clock gates on 1,601 clock nets, the largest fanout 8,
and ``make clock-power`` 14.17 mW of 65.68 mW on the workload. The first
release build (``release-1.2a``) failed sign-off's clock slew at typical on
32 pins, up to 168 ps, behind size-4 leaves that the trim had left over
scattered registers. Every tree buffer whose loads see more than 200 ps at
slow is now sized up after the trim, and the release read 120.9 ps.

Release 1.4: early branches
---------------------------

The ``core_clk`` register skew at slow rose from 0.248 ns in release 1.2 to
0.297 ns in release 1.3. A dump of every register's arrival with the chain
of tree cells above it, on both releases' routed trees at slow, shows the
cause:

==========================  ======================  ======================
figure                      release 1.2             release 1.3
==========================  ======================  ======================
earliest register           1.958 ns                1.904 ns
latest register             2.207 ns                2.201 ns
latest branch               ``clkg_core_clk_81``    ``clkg_core_clk_81``
earliest branch             ``clkg_core_clk_256``   ``clkg_core_clk_225``
==========================  ======================  ======================

The latest branch in both is a gated branch of 64 registers behind a
size-8 branch buffer, which the trim keeps at size 8 behind a clock gate. The
late end did not move. The early end fell by 54 ps: on the new outline
one branch of a single leaf, eight registers of lookup lane 0 spread over
370 um, hangs on a short trunk path with every cell above it at size 4
(``clktrunk_t0300``, ``clkfree``, ``clkg`` at ``sg13g2_buf_4``) and came
0.19 ns under the median. The trim can only slow a branch by sizing down, and
this one had nothing left to size down. Seven more small branches stood 0.12
to 0.17 ns under the median in the same way.

Release 1.4 gives such a branch one more stage. After the trim and the edge
repair, a branch buffer whose leaves' mean is more than 0.1 ns under the
median gets a copy of itself behind it (``clkdeep_*``), when the delay of its
own stage keeps the branch under the median plus 0.05 ns. This runs after the
placed trim and again after the routed trim (flow/clock_build.tcl,
``deepen_early_branches``). The first version ran before the edge repair and
gave a buffer of size 4 to a branch of eight leaves, which then came 0.16 ns
late, and it missed the branch of 1.904 ns, which the edge repair only sped up
afterwards.

On release 1.3's routed base, the routed trim with the deepening (trial
exp14e) gave 13 branches a stage and a skew of 0.215 ns at slow, against
0.294 ns for the same database without it (earliest 1.986 ns, latest
2.201 ns). In run release-1.4 it gave 14 branches a stage after the tree and
9 after routing:

.. code-block:: text

   register core_clk func slow: 6534 flops, arrival 1.951 to 2.165 ns, mean 2.070, skew 0.214 ns
   register core_clk func fast: 6534 flops, arrival 0.821 to 0.966 ns, mean 0.897, skew 0.145 ns

The margin against the 0.30 ns limit is 86 ps at slow and 155 ps at fast.
``make clock-cells`` counted 1,428 buffers, no delay cell and none under size
4, with fanout 8 at most.
