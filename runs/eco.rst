ECO for the production stepping
===============================

The production stepping takes 60 ps of hold uncertainty at both corners and
a 1.0 ns transition limit (constraints/eco_func.sdc and eco_shift.sdc).
``make eco`` runs flow/eco.tcl on the routed base (build/flow/9_final.odb) and
writes build/eco/9_final.*. It reads the base's own extracted SPEFs, which are
sign-off's (runs/correlation.rst), so it needs no sign-off run first. The
clock tree, SRAMs, pins and grid stay, and only cells are added, resized or
moved. Runs: ``eco-trial-1`` to ``eco-trial-5`` on the base of run
``base-closure-1``, and the ECO of run ``release-1.0`` (runs/release-1.0.rst).

Script
------

Two rounds, each in a session of its own, with an extraction between them:

1. Round 1 reads the base and its SPEFs, sets the clock tree's buffers
   ``dont_touch``, and runs ``repair_routed`` (flow/incremental.tcl):
   transition repair at 20% margin, setup repair at 20 ps, hold repair at
   10 ps over the new uncertainty, transition repair again, a size-8 buffer at
   the driver of any net that still breaks the limit, legalizing with every
   unchanged cell locked, and routing of the nets whose pins changed, with
   antenna rounds.
2. flow/extract.tcl extracts round 1's database as sign-off does.
3. Round 2 repeats the repair on those parasitics and writes the final
   database, DEF, netlist and SPEFs.

What failed on the way
----------------------

=============  ==========================================================
run            what happened
=============  ==========================================================
eco-trial-1    stopped in repair_design with RSZ-3006: the clock gates were
               ``dont_touch``, and the scan enable net that reaches their
               SCE pins could not be buffered. Only the tree's buffers are
               held now; the gates have one size anyway.
eco-trial-2    stopped at once: a script edit had dropped ``repair_routed``.
eco-trial-3    stopped in the slow-edge step: a net with escaped brackets was
               looked up by its timer name in the database. Nets and drivers
               now come from the timer's objects.
eco-trial-4    one round, completed: setup +0.043 ns, hold +0.006 ns, but 16
               pins over transition, SRAM inputs up to 1.51 ns.
eco-trial-5    two rounds, sizes 1 and 2 left out: setup +0.032 ns, hold
               +0.014 ns, every transition met.
=============  ==========================================================

Cause of the slow SRAM inputs
-----------------------------

The last ECO of the first pass made the SRAM input edges worse, and
eco-trial-4 did the same (``u_lane1.u_bank2.u_sram/A_DIN[25]`` at 1.51 ns
against its own 0.595 ns). Tracing that net in both databases:

.. code-block:: text

   base: net17637 driver wire17646/X (sg13g2_buf_8), wire 0.271 pF, slew at A_DIN[25] 0.407 ns
   ECO:  net17903 driver wire17912/X (sg13g2_buf_1), wire 0.172 pF, slew at A_DIN[25] 1.507 ns

repair_design, fixing a neighbouring miss on this long net, split it and put
a size-1 buffer in front of the SRAM. On a routed net the resizer has no
estimate of its own and falls back to wire-load models (``EST-0027``), so it
judged the 172 fF of wire as nothing. The same happened on
``u_lane0.u_bank2.u_sram/A_ADDR[7]`` (size 1 driving 120 fF, 1.10 ns). Sizes 1
and 2 are now left out of the ECO's repairs, and the second round catches
what the first round's routing shows.

eco-trial-5
-----------

On the base of ``base-closure-1``, from its extracted parasitics:

===================================  =========  =============  =============
figure (flow, extracted)             base       after round 1  after round 2
===================================  =========  =============  =============
setup WNS, slow, func                +0.011 ns  +0.033 ns      +0.032 ns
hold WNS, fast, 60 ps uncertainty    +0.014 ns  +0.015 ns      +0.014 ns
pins over transition (1.0 ns, SRAM)  263        0              0
===================================  =========  =============  =============

.. code-block:: text

   round 1: Found 263 slew violations. Resized 147 instances. Inserted 136 buffers in 149 nets.
            slow edges buffered: 9 nets; incremental: 772 nets rerouted; antenna rounds 6 -> 0 nets
   round 2: Found 22 slew violations. Resized 7 instances. Inserted 6 buffers in 15 nets.
            incremental: 37 nets rerouted; antenna rounds 2 -> 0 nets

``make eco-frozen`` (scripts/check_frozen.tcl) compared the SRAMs and the
whole supply grid with the base and counted the change:

.. code-block:: text

   SRAMs compared: 12
   standard cells in the base            39368
   added                                   168
     of them antenna diodes                 16
   resized                                 155
   moved                                    68
   touched                                 323    0.82%      4%
   hold buffers added                        2
   hold buffer area (um2)                 32.7    0.00%    <10%
   eco-frozen: passed

Hold buffers and setup
----------------------

The ECO added no hold buffer of the resizer's (``make eco-hold-report``: 0),
because the base already repairs hold with 30 ps of margin, which covers the
20 ps that the new uncertainty adds. The two cells that the frozen check
counts are delay cells that the transition repair sized in. The hold repair of
the base landed where the plan expected, on the pin registers of the north
edge and on scan data inputs. The same report run on the base lists its 343
hold buffers and the setup slack at slow of the endpoint behind each:

=============================  =======  =================================
endpoint                       buffers  least setup slack at the endpoint
=============================  =======  =================================
input pin registers (``s0_``)  169      2.788 ns
scan data inputs (SCD)         164      2.867 ns
other registers                10       6.725 ns
SRAM inputs                    0
=============================  =======  =================================

No SRAM input needed a hold buffer, because the SRAM clocks lead the registers
by about 0.3 ns (runs/clock-tree.rst), which adds to their hold slack. Every
endpoint behind a hold buffer keeps over 2.7 ns of setup slack, so the buffers
cost no setup there.

Equivalence and sign-off
------------------------

Sign-off's ``equiv`` check proves the ECO's netlist equal to the synthesized
netlist (``files.synth``), the same reference against which the base's routed
netlist is proved. Both proofs share that reference, so the ECO is equal to
the base. We keep the synthesized netlist as the reference because the other
checks that read ``files.synth`` (size, the RTL comparison) must see the same
netlist in both variants. ``[frozen]`` also compares the ECO's logic, clock
tree, pins, pin order, outline and TopMetal1 grid with the routed base
directly. The ECO of the release run and its whole sign-off are in
runs/release-1.0.rst.

Release 1.2
-----------

In release 1.2 the base's post-route repair keeps 10 ps of hold margin
instead of 30 ps (runs/setup-hold.rst), so that the production stepping's
extra 20 ps is left to the ECO. The base of run release-1.2 ended at
+0.013 ns of hold at 40 ps of uncertainty, and the ECO read it at -0.007 ns
with 60 ps. After its two rounds the ECO's flow report reads +0.013 ns of hold
and +0.123 ns of setup at slow.

``make eco-hold-report`` (run by hand on the release databases with the
report's fix of commit efb6552, because the release run's copy stopped on an
antenna diode's unconstrained pin) lists the resizer's hold buffers and the
setup slack at slow of the endpoint behind each, on the base's and on the
ECO's parasitics:

.. code-block:: text

   kind                         buffers   least setup, ECO largest setup cost
   input pin registers (s0_)          8           3.167 ns           0.617 ns
   SRAM inputs                        1           8.521 ns           0.677 ns
   scan data inputs (SCD)             1           3.173 ns           0.617 ns
   other pins                         1           6.872 ns           0.614 ns
   eco-hold-report: 11 hold buffers added by the ECO, 0 of their endpoints with negative setup slack at slow

The buffers land where the plan put the risk: eight on the north-edge input
registers (``s0_data``, ``s0_eof``), one on a bitmap SRAM's address pin
(``u_lane0.u_bitmap_rev.u_sram/A_ADDR[0]``), and one on a scan data input.
Each costs its endpoint about 0.6 ns of setup at slow, and every one of them
keeps over 3.1 ns. ``make eco-frozen`` counted the change against the
specification's limits:

.. code-block:: text

   standard cells in the base            37448
   added                                   182
     of them antenna diodes                 16
   resized                                 163
   moved                                    67
   touched                                 345    0.92%      4%
   hold buffers added                       15
   hold buffer area (um2)                244.9    0.03%    <10%
   eco-frozen: passed

The frozen check counts 15 hold buffers against the report's 11. The report
follows the resizer's own hold buffers only, and the other four were not
traced in this run.

The four, traced
~~~~~~~~~~~~~~~~

For release 1.3 ``make eco-hold-report`` counts as the frozen check does:
every new cell named ``hold*`` and every new delay cell, followed through
further buffers to a register, SRAM or output-port pin, with the round that
added it (from the first round's instance list, ``build/eco/area/9_eco1.tsv``).
The ECO of release 1.2 was run again with the scripts of commit 482cd20 (those
of 665e820 and the report's fix) on the release-1.2 base rebuilt from b74c715,
whose cells equal the release's to the square micron (runs/area.rst); its
flow report read the release's +0.123 ns of setup. The new report on it:

.. code-block:: text

   buffer        endpoint                                  setup base  setup eco  round
   fanout16812   clkgate_core_clk_25/GATE                  4.770       4.956      1
   fanout16815   clkgate_core_clk_32/GATE                  4.843       5.428      1
   fanout16823   clkgate_core_clk_14/SCE                   inf         inf        1
   fanout16825   clkgate_core_clk_11/SCE                   inf         inf        1
   hold16852 .. hold16861 (10)                                                    1
   hold16877     s0_data[11]$_DFF_P_/D                     3.717       3.182      2
   eco-hold-report: 15 hold buffers added by the ECO (14 in round 1, 1 in round 2),
   0 of their endpoints with negative setup slack at slow

The resizer inserted 10 hold buffers in round 1 and 1 in round 2 (RSZ-0032 in
each round's log), the 11 of the release record. The other four are not hold
buffers: they are ``sg13g2_dlygate4sd3_1`` cells that round 1's electrical
repair (``repair_design``, 3 fanout violations among 273 slew violations at
the ECO's 1.0 ns limit) inserted as fanout buffers on branches of the enable
nets into four clock gates. The ECO's repairs have sizes 1 and 2 of the buffer
set as dont_use (flow/incremental.tcl), and the resizer took the delay cell as
the smallest buffer left. The frozen check counts any new delay cell as a hold
buffer, so its 15 stands, and the report now gives the same count with each
cell's origin.

Release 1.3
-----------

The ECO ran again on the base of run release-1.3, with the routed repairs of
commit 8b0d221, which leave delay cells to hold repair alone. The base ended
at +0.012 ns of hold at 40 ps of uncertainty; the ECO read it at -0.008 ns
with 60 ps and +0.072 ns of setup at slow. At the 1.0 ns transition limit its
first round found 527 slow edges and inserted 123 buffers in 240 nets (the
second round 35 and 12), and it added 4 hold buffers in round 1 and 1 in
round 2 (RSZ-0032). After both rounds the ECO's flow report reads +0.238 ns
of setup at slow and +0.012 ns of hold at fast.

``make eco-hold-report`` ran to its end in the release run:

.. code-block:: text

   buffer      endpoint                                  setup base  setup eco  round
   hold19205   u_lane1.entry1_q[24]$_DFF_P_/SCD          7.595       6.949      1
   hold19206   u_lane0.u_bitmap_rev.u_sram/A_DIN[15]     9.295       8.669      1
   hold19207   _32466_/B                                 7.459       6.658      1
   hold19208   _32452_/B                                 7.327       6.641      1
   hold19227   _32472_/B                                 7.519       6.887      2

   kind                         buffers   least setup, ECO largest setup cost
   scan data inputs (SCD)             1           6.949 ns           0.646 ns
   SRAM inputs                        1           8.669 ns           0.626 ns
   other pins                         3           6.641 ns           0.801 ns
   eco-hold-report: 5 hold buffers added by the ECO (4 in round 1, 1 in round 2),
   0 of their endpoints with negative setup slack at slow

None lands on the north-pin registers this time; each keeps over 6.6 ns of
setup at slow. ``make eco-frozen``:

.. code-block:: text

   standard cells in the base            36328
   added                                   204
     of them antenna diodes                 58
   resized                                 464
   moved                                   206
   touched                                 668    1.84%      4%
   hold buffers added                        5
   hold buffer area (um2)                 81.6    0.01%    <10%
   standard-cell area (um2)           707164.2
   eco-frozen: passed

The frozen check and the report agree at 5. The ECO touched twice as many
cells as in release 1.2 (1.84% against 0.92%). Its first round found 527
edges over the 1.0 ns limit, against 273 on the base of release 1.2; the
drivers that the area recovery sized down are the likely cause, which was
not traced further.

Release 1.4
-----------

Release 1.3's ECO found 527 slew violations in its first round against 273 in
release 1.2, and its record named the area recovery after the tree as the
likely cause without tracing it. ``make slow-edge-trace`` now traces it: it
takes the pins of the ECO's first-round report over 1.0 ns, finds each net's
driver in the routed base's netlist, and classes the driver by its size at
placement, after the tree stage and in the routed base (from the stage lists
of ``make area-breakdown``). On release 1.3's run:

.. code-block:: text

   slow-edge-trace: 574 pins on 169 nets over the limit
       91  driver sized down at the tree stage
       71  driver kept its size at the tree stage
        5  driver added after placement
        1  driver sized down at the tree stage, sized down after it
        1  driver sized up at the tree stage

More than half of the nets hang on drivers that the tree stage sized down,
and the only sizing down there is the area recovery. The recovery itself was
then counted on release 1.4's placed base (trials exp14b and exp14d, the
tree stage alone on one placed database, placed parasitics at slow):

==================================  =============  ================
pins over 1.0 ns                    recovery       recovery that
                                    as before      restores drivers
==================================  =============  ================
before the recovery                 267            267
after the recovery                  1,043          (70 drivers)
at the end of the tree stage        588            279
cell area at the end (um2)          694,096        692,031
setup at the end                    +0.083 ns      +0.125 ns
==================================  =============  ================

A slew limit set for the recovery alone changed nothing (trial exp14c, also
1,043), so the resizer's recovery does not read it. flow/repair.tcl's
``recover_area`` now keeps a list of every cell's size before the recovery,
and gives its old size back to every driver that the recovery sized down
onto an edge over 1.0 ns, until none is left (379 in the release run, in
one round). The repairs after it then have less to mend, so the stage ended
smaller and faster as well.

The ECO of run release-1.4 found 459 slew violations in its first round
(350 cells resized, 140 buffers in 216 nets), and touched 1.49% of the cells against 1.84% in
release 1.3. The trace on its base:

.. code-block:: text

   slow-edge-trace: 426 pins on 119 nets over the limit
       73  driver kept its size at the tree stage
       46  driver sized down at the tree stage

The 46 nets left behind sized-down drivers were under 1.0 ns on the placed
estimate that the recovery sees and went over only with their routed wires.
Holding them too would need a tighter limit at the tree stage, bought with
area that the block keeps in every revision. The ECO now spends 1.49% of its
4% budget, and we keep the 1.0 ns estimate limit.
