Area recovery and the outline of release 1.3
============================================

Release 1.2's routed base held 718,372 um2 of standard cells in an outline
sized at RTL freeze for 768,799 um2, which left it at 48.85% utilization
against 49 to 51%. This record breaks the cell area down by cause, lists the
trials that took area out, and gives the outline that follows from them
(derived in doc/plan.rst, "Outline of release 1.3").

Area by cause is ``make area-breakdown``: scripts/area_dump.tcl lists every
instance of each stage database (name, master, area, master type, and for a
buffer the source that it carries), and scripts/area_breakdown.py charges
each cell of the final database to the stage that first holds it, at its size
there, and each later change of size to the stage that made it. Fillers and
SRAMs are left out, as ``make utilization`` counts the cells, and the rows add
up to the final standard-cell area. Cells that synthesis or a stage made and
a later stage took out are listed below the table.

Release 1.2 by cause
--------------------

``make final`` was run again from commit b74c715, whose flow scripts are
those of commit 665e820, in an empty build folder, and ``make area-breakdown``
on its databases. The rebuilt base has 718,371.8 um2 of cells, the figure of
run release-1.2 to the square micron.

===================================================  ======  ===========  ======
cause                                                cells   area (um2)   share
===================================================  ======  ===========  ======
flops (as synthesized)                                6,552    320,974.6  44.68%
synthesized logic                                    18,119    166,986.5  23.25%
scan flops (scan flop over plain flop)                6,552     95,103.6  13.24%
repair buffers, global placement and scan chains      4,232     36,130.1   5.03%
clock tree buffers                                    1,374     27,881.9   3.88%
tie cells                                             1,419     10,298.5   1.43%
scan enable tree, global placement and scan chains    1,212      8,805.3   1.23%
scan enable tree, placement repair                    1,161      8,623.8   1.20%
SRAM output buffers                                     576      8,360.8   1.16%
antenna diodes                                        1,504      8,186.6   1.14%
port buffers                                            426      6,183.5   0.86%
repair buffers, placement repair                        267      4,632.2   0.64%
clock gates (copies)                                    133      4,102.4   0.57%
clock gates (RTL)                                        92      2,837.7   0.40%
hold buffers, clock tree and its repair                 130      2,122.8   0.30%
repair buffers, global-route repair and antennas        111      1,925.1   0.27%
clock tree sizing, routed clock trim                    324      1,807.1   0.25%
repair buffers, clock tree and its repair                58        870.9   0.12%
hold buffers, global-route repair and antennas           31        506.2   0.07%
resizing, global placement and scan chains              120        482.6   0.07%
repair buffers, post-route repair                        20        462.7   0.06%
scan enable tree, clock tree and its repair              22        368.3   0.05%
resizing, global-route repair and antennas               73        272.2   0.04%
resizing, clock tree and its repair                      47        159.7   0.02%
hold buffers, post-route repair                           5         81.6   0.01%
resizing, post-route repair                              14         67.1   0.01%
other cells added, global placement and scan chains       2         58.1   0.01%
slow-edge buffers, post-route repair                      2         47.2   0.01%
resizing, placement repair                                9         32.7   0.00%
total                                                37,448    718,371.8  100.00%
===================================================  ======  ===========  ======

Synthesis also made 2,303 buffers (18,516 um2) that the floorplan stage
removes (``remove_buffers``), since repair puts back what the wires need.

What the table shows:

- Flops and their scan overhead are 58% of the cells: 6,552 flops, all of
  them ``sg13g2_sdfrbpq_1`` after scan replacement (63.5 um2, against
  49.0 um2 for the plain flop). Synthesized logic is another 23%. Neither
  changes without changing the function or the scan architecture.
- The timing-driven repair inside global placement adds 44,935 um2
  (5,444 buffers), at an overflow of 0.63, before the cells are spread. Of
  these, 1,212 buffers build a tree for ``scan_en``, which the flow leaves
  untimed. After detailed placement the electrical repair finds that tree's
  wires stretched and adds 1,161 buffers more, so ``scan_en`` carries 2,395
  buffers (17,797 um2), where an 8-ary tree for its 6,657 loads needs about
  950.
- Tie cells: 1,419 (10,299 um2) for 8,083 tied pins, 5.7 pins each, where
  the fanout limit allows 8. The tie-high cells were shared along 20 um bands,
  which cut most groups short.
- Port buffers (426) and SRAM output buffers (576) were all size 4. After the
  tree the worst port buffer had 1.41 ns of setup slack, and most SRAM output
  buffers more than 0.5 ns.
- The clock tree, its gates and its trim (the structure of release 1.2) are
  4.9%, and the antenna diodes, most of them beside SRAM pins, 1.1%. Hold
  buffers are 0.4%.

Trials
------

Each trial starts from release 1.2's synthesized netlist and floorplan (the
outline of release 1.2) and runs the flow's stages with one set of changes,
judged after the tree and at global route (``make groute``), each in a
build folder of its own. Cell areas are standard cells without SRAMs;
setup is the slow-corner WNS and hold the fast-corner WNS of the stage
report. The rebuilt release 1.2 is the reference.

=========  ===============================================  ===========  =======  ===========  =======
trial      changes                                          cells, tree  setup    cells, GRT   setup
=========  ===============================================  ===========  =======  ===========  =======
reference  release 1.2 (rebuilt)                            705,016      +0.084   715,623      -0.030
expA       timing-driven repair in global placement kept    703,677      -1.120   not run
           virtual (``-keep_resize_below_overflow 0``)
expB       its changes kept only below an overflow of 0.3   716,518      -1.227   not run
expC       ``scan_en`` held out of global placement's       701,556      -0.770   not run
           repair; tie groups of the nearest 8 loads
expD       expC, port and SRAM buffers at size 2, area      687,875      -0.616   not run
           recovery after the tree
expE       expD, rebuffer chains removed                    687,337      +0.046   705,595      -0.223
expF       expE, electrical repair after the recovery       692,729      +0.055   705,216      -0.294
expG       expD's placement and chain removal, no recovery  695,113      +0.133   710,998      -0.272
expH       reference global placement, ``scan_en`` tree     685,278      +0.083   695,881      -0.113
           taken out after it; ties, size-2 buffers,
           chain removal, recovery and electrical repair
=========  ===============================================  ===========  =======  ===========  =======

What they showed:

- expA and expB: with the placement repair's buffers kept late or not at
  all, the fanout repair after placement strings size-1 buffers in chains of
  eight loads each (one reset path had six in series), and the repair after
  the tree could not recover: -1.12 and -1.23 ns, with no area gained. The
  early repair of global placement stays.
- expC: holding ``scan_en`` out of that repair took its tree from 2,395 to
  1,254 buffers and the tie groups from 1,419 to 1,171 cells, but global
  placement then came out differently and its repair added 542 more buffers
  elsewhere (+6,363 um2), so the tree stage gained only 3,460 um2. expH keeps
  the reference's global placement, which is repeatable to the square micron,
  and takes the ``scan_en`` buffers out after it instead (1,214 of them).
- expC and expD failed setup after the tree on one path, through a chain of
  44 size-1 ``rebuffer`` cells in series that the setup repair had strung on
  a side branch of ``u_context.g_port[0].bytes_q[45]``. The repair's own
  estimate read +0.112 ns at its end; after legalizing, the stage report
  read -0.77 ns (expC) and -0.62 ns (expD) through the chain. The flow
  now removes any run of four or more such cells after each setup repair and
  repairs again (flow/repair.tcl); two runs of 72 cells went in expE.
- The area recovery (``repair_timing -recover_power 100``) resized 2,069
  cells on the tree stage of release 1.2 and took 11,107 um2 out. Its setup
  margin made no difference (0.1 and 0.6 ns gave the same cells), and it
  left slow edges: in expE the SRAM inputs reached 1.5 ns against their
  0.6 ns limit, and global route then added 370 buffers. expF runs the
  electrical repair after it. It also sized tree buffers down (1,259 um2 in
  expH); the release holds the tree out of it.
- Setup at global route came out between -0.11 and -0.29 ns in every trial
  from expE on, with or without the recovery (expG has none), worst on the
  ``header_error_events`` registers at the end of a deep cone, where the
  reference read -0.030 ns. The post-route repair, which
  sizes first with a 0.1 ns margin, is left to take it up.

The release takes expH's changes, with the clock tree held out of the
recovery. Its expected cells, 699,858 um2, set the outline (doc/plan.rst).

Release 1.3 by cause
--------------------

``make area-breakdown`` in run release-1.3 (runs/release-1.3.rst), on the
new outline. In global placement the flow took out 1,017
``scan_en`` buffers after the timing-driven repair, inside the stage, so they
stand in no stage database and in no row below.

===================================================  ======  ===========  ======
cause                                                cells   area (um2)   share
===================================================  ======  ===========  ======
flops (as synthesized)                                6,552    320,974.6  45.76%
synthesized logic                                    18,119    166,986.5  23.81%
scan flops (scan flop over plain flop)                6,552     95,103.6  13.56%
repair buffers, global placement and scan chains      4,268     36,133.8   5.15%
clock tree buffers                                    1,396     28,667.5   4.09%
scan enable tree, placement repair                    1,181      8,794.4   1.25%
tie cells                                             1,161      8,426.1   1.20%
antenna diodes                                        1,498      8,153.9   1.16%
SRAM output buffers                                     576      5,225.5   0.75%
repair buffers, placement repair                        286      5,047.7   0.72%
repair buffers, clock tree and its repair               303      4,499.7   0.64%
clock gates (copies)                                    132      4,071.5   0.58%
port buffers                                            431      3,910.0   0.56%
clock gates (RTL)                                        92      2,837.7   0.40%
clock tree sizing, routed clock trim                    347      2,073.9   0.30%
hold buffers, clock tree and its repair                 100      1,633.0   0.23%
repair buffers, global-route repair and antennas         79      1,291.9   0.18%
hold buffers, global-route repair and antennas           59        963.4   0.14%
scan enable tree, clock tree and its repair              67        843.7   0.12%
resizing, post-route repair                             129        526.2   0.08%
resizing, global placement and scan chains              123        506.2   0.07%
repair buffers, post-route repair                        21        386.5   0.06%
resizing, global-route repair and antennas              122        317.5   0.05%
other cells added, global placement and scan chains       2         58.1   0.01%
hold buffers, post-route repair                           3         49.0   0.01%
resizing, placement repair                                9         34.5   0.00%
scan enable tree, post-route repair                       2         29.0   0.00%
resizing, clock tree and its repair                   1,873     -6,156.3  -0.88%
total                                                36,328    701,389.0  100.00%
===================================================  ======  ===========  ======

Recovered against release 1.2, by cause:

=========================================  ===========  ===========  ==========
cause                                      release 1.2  release 1.3  change
=========================================  ===========  ===========  ==========
``scan_en`` tree (all stages)              17,797.4     9,667.1      -8,130.3
tie cells                                  10,298.5     8,426.1      -1,872.4
SRAM output buffers (size 2, then repair)  8,360.8      5,225.5      -3,135.3
port buffers (size 2, then repair)         6,183.5      3,910.0      -2,273.5
resizing at the tree stage (recovery)      159.7        -6,156.3     -6,316.0
repair buffers at the tree stage           870.9        4,499.7      +3,628.8
hold buffers (all stages)                  2,710.6      2,645.4      -65.2
clock tree buffers and their trim          29,689.0     30,741.4     +1,052.4
global placement's repair buffers          36,130.1     36,133.8     +3.7
everything else                            606,171.3    606,296.3    +125.0
total                                      718,371.8    701,389.0    -16,982.8
=========================================  ===========  ===========  ==========

The recovery gave back part of its gain at the tree stage itself: its
downsized drivers left slow edges and setup paths that the electrical and
setup repairs after it mended with 3,629 um2 more buffers than release 1.2
placed there, so the tree stage nets -2,687 um2 from it. The largest gains
are the ``scan_en`` tree, built once, and the size-2 port and SRAM buffers.

Release 1.2 against release 1.3
-------------------------------

Release 1.2 is run release-1.2 (commit 665e820), release 1.3 is run
release-1.3 (commit 8b0d221). Cell area is ``make utilization``'s (fillers
out), clock figures are ``make clock-cells``, ``make clock-report`` and
``make clock-power``, timing and power are sign-off's, and the ECO's counts
are ``make eco-frozen``'s.

=========================================  ======================  ======================
figure                                     release 1.2             release 1.3
=========================================  ======================  ======================
standard-cell area, base                   718,372 um2             701,389 um2
die                                        2,688.00 x 1,685.88 um  2,646.72 x 1,659.42 um
die area                                   4.532 mm2               4.392 mm2
utilization                                48.85%                  50.03%
north pin pitch, west / east of core_clk   6.458 / 6.754 um        6.357 / 6.649 um
global-route overflow (first route)        0, 10 extra iterations  0, 24 extra iterations
setup WNS, base                            +0.130 ns               +0.072 ns
hold WNS, base                             +0.013 ns               +0.012 ns
setup WNS, ECO                             +0.123 ns               +0.238 ns
hold WNS, ECO (60 ps uncertainty)          +0.017 ns               +0.012 ns
block power on the workload, base          65.68 mW                65.49 mW
block power on the workload, ECO           65.75 mW                65.59 mW
clock buffers (no delay cell, size >= 4)   1,374                   1,396
largest clock-net fanout                   8                       8
core_clk register skew, slow / fast        0.248 / 0.151 ns        0.297 / 0.182 ns
mean register insertion delay, slow        2.109 ns                2.099 ns
clock network power (with gates)           14.17 mW                14.36 mW
cells touched by the ECO                   0.92%                   1.84%
hold buffers of the ECO (frozen check)     15                      5
hold buffer area of the ECO                0.03%                   0.01%
=========================================  ======================  ======================

The skew at slow came out at 0.297 ns, 3 ps inside the 0.30 ns limit: the
tree is built from the new floorplan, and the routed trim did not reach
release 1.2's 0.248 ns on it. That margin is thin and is listed in the
README.

The cell-area target
--------------------

The target of release 1.3 is at most 700,000 um2 of routed cells. Release
1.3 has 701,389.0 um2, 1,389 um2 (0.2%) over it, and the target is missed.
Three different attempts were made, each judged at the tree stage and at
global route on the outline of release 1.2 before the release:

1. Late buffering of global placement's repair (expA, expB): no area gained,
   and setup after the tree at -1.12 and -1.23 ns.
2. Structure without sizing (expC, expG): the ``scan_en`` tree built once and
   full tie groups, then size-2 port and SRAM buffers; expG reached
   710,998 um2 at global route.
3. Area recovery after the tree (expD to expH): expH reached 695,881 um2 at
   global route, and the outline was derived from it at 699,858 um2 of
   cells.

The release came out 1,531 um2 over that estimate: its clock tree, built on
the new floorplan, has 1,396 buffers against 1,374 and 1,052 um2 more than
release 1.2's, and its post-route repair, which no longer takes delay cells
as buffers, resized 129 cells (526 um2). What limits the area: flops with
their scan overhead are 416,078 um2 (59%) and synthesized logic
166,987 um2 (24%), which change only with the function or the scan
architecture; the clock structure of release 1.2 (tree, gate copies, trim)
is 37,651 um2 and stays; the antenna diodes beside the SRAM pins are
8,154 um2. Of the rest, global placement's timing-driven repair holds
36,134 um2, and trials expA and expB showed that setup after the tree needs
it. The utilization is 50.03%, inside 49 to 51%, so the outline stands.

Release 1.4
-----------

Run release-1.4 (``make area-breakdown``, 707,646.8 um2 in 29 causes). The
spares take a row of their own, and the tree stage's resizing, which holds
the area recovery, now restores the drivers that it sized onto edges over
1.0 ns (runs/eco.rst, "Release 1.4"):

.. code-block:: text

   cause                                                   cells   area_um2  share_pct
   flops (as synthesized)                                   6552   320974.6      45.36
   synthesized logic                                       18119   166986.5      23.60
   scan flops (scan flop over plain flop)                   6552    95103.6      13.44
   repair buffers, global placement and scan chains         4268    36133.8       5.11
   clock tree buffers                                       1428    27462.8       3.88
   scan enable tree, placement repair                       1158     8583.9       1.21
   tie cells                                                1161     8426.1       1.19
   antenna diodes                                           1496     8143.0       1.15
   spare cells                                               740     8128.5       1.15
   resizing, clock tree and its repair                      1527    -4216.7      -0.60
   total                                                   36880   707646.8     100.00
   # standard cells other than spares: 699518.3 um2, spares 8128.5 um2 (1.15%)

Against release 1.3 the cells other than spares fell by 1,871 um2, to
699,518 um2 against the release's bound of 708,000 um2. The largest moves:

=================================================  ==========  ==========  =========
cause (um2)                                        1.3         1.4         change
=================================================  ==========  ==========  =========
repair buffers, clock tree and its repair          4,499.7     649.6       -3,850.1
resizing, clock tree and its repair                -6,156.3    -4,216.7    +1,939.6
clock tree buffers                                 28,667.5    27,462.8    -1,204.7
repair buffers, global-route repair and antennas   1,291.9     2,193.6     +901.7
=================================================  ==========  ==========  =========

The recovery now takes out 1,940 um2 less, because it gives 379 drivers
their size back, and the repairs after it buffer 3,850 um2 less, because they
find far fewer slow edges. The tree has 32 more buffers, 23 of them
the stages of deepened branches, on 1,205 um2 less area, from the trim's
sizes.
