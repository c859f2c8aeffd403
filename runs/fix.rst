Fix revision
============

The fix revision carries the link-management rule of the interface document
("Link management in the fix revision") into the production stepping's
finished database by changing metal and vias alone. flow/fix.tcl ran on
build/eco/9_final.odb of run release-1.4, with its filler cells, and took
229 s at 8 threads beside the base's sign-off. The figures below come from
build/fix/reports/fix_record.txt of that run (``make fix-report``). The
stage had run before on the same ECO database in run release-1.4a
(``fixprev``, 296 s) and in run release-1.4b (223 s); those two wrote the
same database bit for bit, and release-1.4's record repeats their figures
(101 nets, 4,463.0 um of wire added, the same spares).

Plan
----

Each lookup lane gets the same 21 gates, built from spares of the clusters
round its key register and one beside its probe flop:

=====================  ========================================  ===========
signal                 function                                  spare
=====================  ========================================  ===========
zero_0_1 .. zero_8_9   NOR of key bits 0 and 1 .. 8 and 9        NOR2 or
                                                                 OAI21
not_ones_0_1 ..        NAND of the same pairs                    NAND2 or
not_ones_8_9                                                     AOI21
not_zero_0_3,          NAND of two zero pairs                    NAND2 or
not_zero_4_7                                                     AOI21
zero_0_7               NOR of those two                          NOR2
ones_0_3, ones_4_7     NOR of two not_ones pairs                 NOR2 or
                                                                 OAI21
not_ones_0_7           NAND of those two                         NAND2
ones_0_9               NOR of not_ones_0_7 and not_ones_8_9      NOR2
other_dlci             AOI21: not (zero_0_7 and zero_8_9, or     AOI21
                       ones_0_9)
two_octet              NOR of key bits 23 and 24                 OAI21 (B1
                                                                 high)
keep                   two_octet ? other_dlci : 1                MUX2 (A0 on
                                                                 its high tie)
probe                  old D AND keep, at the probe flop         MUX2 (S and
                                                                 A0 on old D)
=====================  ========================================  ===========

A net that spans more than 250 um goes through the cluster's size-4 buffer,
and so does a key bit whose net would pass fanout 8. Both happened in lane 1:
``keep`` runs 733 um south to the probe flop through ``spare_6_buf4``, and key
bit 23 (``s2_key[50]``), which already drove eight pins, reaches its new load
through ``spare_10_buf4``, which also took over the scan data pin that the
key flop fed.

Spares used
-----------

44 spares: 21 gates in each lane and two buffers in lane 1. Lengths are the
routed nets', loads and edges those at slow.

.. code-block:: text

   Spares taken: 44
   spare                  master                x_um      y_um  net                                length_um  load_fF edge_ns
   spare_0_mux2           sg13g2_mux2_1       881.28    929.88  fix_lane0_keep                       121.52    22.80   0.161
   spare_3_nand2_0        sg13g2_nand2_1      984.00   1028.16  fix_lane0_not_ones_0_1                 9.91     4.77   0.137
   spare_2_nand2_0        sg13g2_nand2_1      865.92   1020.60  fix_lane0_not_ones_0_7                6.845     4.29   0.127
   spare_3_a21oi          sg13g2_a21oi_1      994.08   1020.60  fix_lane0_not_ones_2_3                 9.26     4.11   0.152
   spare_5_a21oi          sg13g2_a21oi_1      936.48   1069.74  fix_lane0_not_ones_4_5               118.51    19.73   0.349
   spare_2_nand2_1        sg13g2_nand2_1      867.84   1020.60  fix_lane0_not_ones_6_7                3.195     3.56   0.139
   spare_1_nand2_0        sg13g2_nand2_1      982.56    929.88  fix_lane0_not_ones_8_9               203.53    42.16   0.445
   spare_3_nand2_1        sg13g2_nand2_1      990.24   1024.38  fix_lane0_not_zero_0_3               118.15    24.08   0.246
   spare_5_nand2_0        sg13g2_nand2_1      920.16   1073.52  fix_lane0_not_zero_4_7                 5.06     3.91   0.101
   spare_3_nor2_0         sg13g2_nor2_1       985.92   1020.60  fix_lane0_ones_0_3                   128.05    33.25   0.442
   spare_2_nor2_1         sg13g2_nor2_1       871.68   1020.60  fix_lane0_ones_0_9                     9.06     5.09   0.159
   spare_2_nor2_0         sg13g2_nor2_1       869.76   1020.60  fix_lane0_ones_4_7                     4.62     3.45   0.109
   spare_2_a21oi          sg13g2_a21oi_1      876.48   1020.60  fix_lane0_other_dlci                  96.12    17.33   0.273
   spare_4_mux2           sg13g2_mux2_1       941.28    873.18  fix_lane0_probe                       58.68    13.34   0.109
   spare_0_o21ai          sg13g2_o21ai_1      874.56    929.88  fix_lane0_two_octet                     9.8     6.79   0.176
   spare_3_nor2_1         sg13g2_nor2_1       987.84   1020.60  fix_lane0_zero_0_1                     7.02     3.80   0.141
   spare_5_nor2_0         sg13g2_nor2_1       924.00   1073.52  fix_lane0_zero_0_7                    104.7    22.65   0.323
   spare_3_o21ai          sg13g2_o21ai_1      998.88   1020.60  fix_lane0_zero_2_3                    16.03     5.53   0.202
   spare_5_nor2_1         sg13g2_nor2_1       925.92   1073.52  fix_lane0_zero_4_5                     8.35     4.58   0.153
   spare_2_o21ai          sg13g2_o21ai_1      878.88   1020.60  fix_lane0_zero_6_7                    95.16    20.24   0.412
   spare_1_nor2_0         sg13g2_nor2_1       989.76    926.10  fix_lane0_zero_8_9                   208.16    36.95   0.521
   spare_6_mux2           sg13g2_mux2_1      1557.12    933.66  fix_lane1_keep                        13.14     6.27   0.082
   spare_6_buf4           sg13g2_buf_4       1565.76    933.66  fix_lane1_keep_buffered              732.75   107.73   0.195
   spare_10_buf4          sg13g2_buf_4       1625.76    876.96  fix_lane1_key23_buffered             131.53    29.49   0.086
   spare_9_nand2_0        sg13g2_nand2_1     1661.76   1016.82  fix_lane1_not_ones_0_1               110.94    24.12   0.298
   spare_11_nand2_0       sg13g2_nand2_1     1601.28   1077.30  fix_lane1_not_ones_0_7                 7.15     3.96   0.095
   spare_9_nand2_1        sg13g2_nand2_1     1663.68   1016.82  fix_lane1_not_ones_2_3               115.39    22.31   0.322
   spare_9_a21oi          sg13g2_a21oi_1     1672.32   1016.82  fix_lane1_not_ones_4_5                6.595     4.19   0.135
   spare_7_nand2_0        sg13g2_nand2_1     1661.76    933.66  fix_lane1_not_ones_6_7                92.23    19.10   0.274
   spare_11_nand2_1       sg13g2_nand2_1     1603.68   1073.52  fix_lane1_not_ones_8_9                 3.14     3.54   0.125
   spare_7_nand2_1        sg13g2_nand2_1     1663.68    933.66  fix_lane1_not_zero_0_3                4.195     3.43   0.095
   spare_7_a21oi          sg13g2_a21oi_1     1672.32    933.66  fix_lane1_not_zero_4_7                 6.49     4.04   0.133
   spare_11_o21ai         sg13g2_o21ai_1     1613.28   1081.08  fix_lane1_ones_0_3                    14.52     5.29   0.173
   spare_11_nor2_0        sg13g2_nor2_1      1605.60   1073.52  fix_lane1_ones_0_9                     7.39     4.09   0.095
   spare_9_nor2_1         sg13g2_nor2_1      1667.52   1016.82  fix_lane1_ones_4_7                   125.77    24.92   0.354
   spare_11_a21oi         sg13g2_a21oi_1     1612.32   1073.52  fix_lane1_other_dlci                 194.17    37.17   0.503
   spare_13_mux2          sg13g2_mux2_1      1776.00    419.58  fix_lane1_probe                       38.17     9.24   0.086
   spare_6_o21ai          sg13g2_o21ai_1     1554.72    933.66  fix_lane1_two_octet                   5.155     5.92   0.192
   spare_9_nor2_0         sg13g2_nor2_1      1665.60   1016.82  fix_lane1_zero_0_1                    84.56    15.24   0.270
   spare_7_nor2_1         sg13g2_nor2_1      1667.52    933.66  fix_lane1_zero_0_7                   197.38    34.26   0.454
   spare_7_nor2_0         sg13g2_nor2_1      1665.60    933.66  fix_lane1_zero_2_3                    3.235     3.37   0.137
   spare_9_o21ai          sg13g2_o21ai_1     1674.72   1016.82  fix_lane1_zero_4_5                    86.19    22.59   0.418
   spare_7_o21ai          sg13g2_o21ai_1     1674.72    933.66  fix_lane1_zero_6_7                      6.6     3.86   0.161
   spare_11_nor2_1        sg13g2_nor2_1      1607.52   1073.52  fix_lane1_zero_8_9                     6.97     4.38   0.144

No new net is over 0.53 ns at slow against the 1.0 ns limit. The longest
gate output, 208 um (``fix_lane0_zero_8_9``, a NOR2), reaches 0.52 ns.

Routing
-------

The record counts 101 nets whose routed length changed, with 4,463 um of
wire added: the 44 new nets, the 24 key bit nets and the two probe flops' old
data nets that gained taps, 26 spare tie nets whose loads changed, and five
nets of other cells that the router moved (one a clock leaf net, 74.0 um
before and 74.4 um after). Sign-off's own count of rerouted nets is in the
frozen figures below. The stage's antenna check found no violation, so no
jumper was needed.

The key bit nets gained load:

.. code-block:: text

   Key nets at slow, load (fF) and edge (ns)
   net                   load_eco  edge_eco  load_fix  edge_fix
   s2_key[0]                57.54     0.373     75.25     0.482
   s2_key[1]                73.95     0.473     79.72     0.508
   s2_key[2]                73.22     0.470     84.75     0.541
   s2_key[3]                77.31     0.496     97.30     0.617
   s2_key[4]                91.79     0.583    114.55     0.724
   s2_key[5]                60.23     0.389     84.03     0.537
   s2_key[6]                74.62     0.477     90.72     0.579
   s2_key[7]                64.99     0.418     98.46     0.628
   s2_key[8]                60.91     0.393     65.67     0.422
   s2_key[9]                60.18     0.390     80.32     0.514
   s2_key[23]               54.95     0.358     62.82     0.406
   s2_key[24]               29.55     0.202     42.88     0.283
   s2_key[27]               62.59     0.403     65.76     0.423
   s2_key[28]               53.89     0.351     71.20     0.457
   s2_key[29]               55.68     0.361     74.16     0.477
   s2_key[30]               56.35     0.366     80.58     0.514
   s2_key[31]               51.00     0.332     64.61     0.417
   s2_key[32]               59.77     0.387     73.84     0.473
   s2_key[33]               53.28     0.348     65.97     0.424
   s2_key[34]               59.17     0.384     69.32     0.446
   s2_key[35]               52.36     0.341     73.91     0.474
   s2_key[36]               68.78     0.441     75.85     0.485
   s2_key[50]               64.70     0.416     65.75     0.422
   s2_key[51]               42.00     0.278     77.55     0.497

Timing
------

The new paths from the key flops to ``probe_s4`` and the bank address and
enable pins of both lanes, at slow and fast, before (eco) and after (fix):

.. code-block:: text

   New paths, worst slack (ns)
   item                                 check    eco_slow   fix_slow   eco_fast   fix_fast
   lane 0 key to probe_s4/D             setup        none      5.258       none       7.27
   lane 0 key to probe_s4/D             hold         none      1.353       none      0.485
   lane 0 any to probe_s4/D             setup       2.978      2.416      6.181      5.972
   lane 0 any to probe_s4/D             hold        0.764      1.102      0.261      0.384
   lane 1 key to probe_s4/D             setup        none       4.75       none      7.071
   lane 1 key to probe_s4/D             hold         none      1.499       none      0.534
   lane 1 any to probe_s4/D             setup         3.2      2.644      6.264      6.058
   lane 1 any to probe_s4/D             hold        1.793      1.499      0.612      0.534

   Bank address and enable pins, worst slack (ns)
   item                                 check    eco_slow   fix_slow   eco_fast   fix_fast
   lane 0 bank 0 A_ADDR                 setup       4.077       4.07      6.824      6.822
   lane 0 bank 0 A_ADDR                 hold        0.578      0.582       0.18      0.182
   lane 0 bank 0 A_MEN                  setup       2.847      2.859      6.459      6.462
   lane 0 bank 0 A_MEN                  hold        1.593      1.595      0.528      0.529
   lane 0 bank 1 A_ADDR                 setup       3.854      3.856      6.739       6.74
   lane 0 bank 1 A_ADDR                 hold        0.606      0.605      0.182      0.181
   lane 0 bank 2 A_ADDR                 setup       3.323      3.324      6.543      6.543
   lane 0 bank 2 A_ADDR                 hold        1.122      1.117      0.381      0.378
   lane 0 bank 3 A_ADDR                 setup       3.179      3.192      6.503      6.508
   lane 0 bank 3 A_ADDR                 hold        1.074      1.067      0.369      0.366
   lane 1 bank 0 A_ADDR                 setup       4.456       4.54      6.904      6.905
   lane 1 bank 0 A_ADDR                 hold        0.462      0.521      0.141      0.162
   lane 1 bank 0 A_MEN                  setup       4.001      4.007      6.821      6.824
   lane 1 bank 0 A_MEN                  hold        1.506      1.507      0.482      0.482
   lane 1 bank 1 A_ADDR                 setup       4.442      4.434      6.932      6.931
   lane 1 bank 1 A_ADDR                 hold        0.644      0.647      0.164      0.165
   lane 1 bank 2 A_ADDR                 setup       4.059       4.05      6.694      6.691
   lane 1 bank 2 A_ADDR                 hold        1.004      1.012      0.374      0.376
   lane 1 bank 3 A_ADDR                 setup       4.193      4.155      6.773      6.767
   lane 1 bank 3 A_ADDR                 hold        1.258      1.259      0.442      0.442

The flow's report of the fix reads +0.175 ns of setup at slow and +0.017 ns
of hold at fast, as the production stepping's.

Sign-off
--------

The fix's checks in run release-1.4, from
build/signoff/sorong_pcl-fix/report.json (each check's items and its time;
the revisions were judged side by side, so the times overlap):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 481 s
   PASS  coverage     3 of 3 items passed, 528 s
   PASS  mutants      2 of 2 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 534 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  rtl          7 of 7 items passed, 656 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  crossings    7 of 7 items passed, 212 s
   PASS  frozen       7 of 7 items passed, 212 s
   PASS  placement    3 of 3 items passed, 265 s
   PASS  macros       11 of 11 items passed, 522 s
   PASS  grid         7 of 7 items passed, 261 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  drc          3 of 3 items passed, 2405 s
   PASS  lvs          11 of 11 items passed, 766 s
   PASS  corners      12 of 12 items passed, 308 s
   PASS  parasitics   3 of 3 items passed, 305 s
   PASS  slack        36 of 36 items passed, 309 s
   PASS  clocks       16 of 16 items passed, 458 s
   PASS  electrical   19 of 19 items passed, 307 s
   PASS  sdc          23 of 23 items passed, 460 s
   PASS  constrained  19 of 19 items passed, 458 s
   PASS  exceptions   3 of 3 items passed, 458 s
   N/A   rebuilt
   N/A   levels
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults
   N/A   record
   SIGNOFF PASS sorong_pcl-fix: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's frozen check compared the fix with build/eco/9_final.odb:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         base_layers 0 changes, clock_tree 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, layer/TopMetal1 0 changes, layer/TopVia1 0 changes
   cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
   cells_resized 0 (at most 0), nets_rerouted 103

Sign-off read +0.175 ns of setup at slow and +0.011 ns of hold, both modes,
with the production stepping's 60 ps of hold uncertainty and 1.0 ns
transition, and 65.50 mW on the workload. Its equivalence check proved the
fix's netlist equal to the patched RTL's synthesis (build/fix/synth, 26,926
cells), and its RTL check compared it with the patched RTL. Sign-off counts
103 rerouted nets where the record counts 101, because the record only sees
nets whose length changed.

.. image:: fix.png

runs/fix.png (``make fix-image``) marks the 44 used spares in yellow and the
new nets' routed segments in magenta over the cell density, with the other
spares in blue.
