First full pass and sign-off of the base
========================================

The RTL of commit 190373f went through the flow of commit bb9b0cc from an
empty build folder (``make final gds views``, 8 threads) and then through the
whole ``signoff run signoff/sorong_pcl.toml -j 8 --record`` in both modes at
the slow, typical and fast corners. A second run, signoff-timing, repeated the
timing checks after one change to the shift SDC (below). runs/signoff.csv
holds the recorded figures of both.

Stages
------

=====================  ========  ==============================================
stage                  minutes   result
=====================  ========  ==============================================
synthesis to placed    3         placed WNS -0.181 ns, 49% utilization
clock trees, repair    1         WNS +0.103 ns, hold +0.041 ns (estimates)
global route, repair   14        0 overflow, WNS -0.232 ns, hold +0.035 ns,
                                 1,384 SRAM pin diodes and 112 repair diodes
detailed route         19        0 router markers, two antenna rounds (17
                                 nets, then 1), 0 left
final, GDS, views      12        netlist, SPEF, LEF, Liberty at three corners
=====================  ========  ==============================================

The first detailed route failed at once on a deprecated layer option, and the
first stream on the SRAM kit's empty bit-cell views and on an output name
without a ``.gds`` ending. Both are fixed in the committed flow.

Sign-off
--------

Every check passed except ``slack`` and ``electrical``. DRC ran the kit's main
and extra rules on the whole die in 32 minutes and found no marker; LVS,
antennas, routing, equivalence, the RTL comparison, crossings, structure,
gate-level simulation, placement, macros, grid, IR drop and power passed.

==============================  =================  =================
figure                          func               shift
==============================  =================  =================
setup WNS, slow                 -0.329 ns          +17.51 ns
setup TNS, slow                 -3.063 ns          0
hold WNS, fast                  -0.050 ns          -0.050 ns
hold WNS, slow                  -0.051 ns          -0.051 ns
==============================  =================  =================

=====================================  ==========================
figure                                 value
=====================================  ==========================
global-route overflow                  0
DRC markers, LVS faults                0, 0
static IR drop                         0.062% (0.74 mV)
power on the workload                  80.1 mW (clock 28.8 mW)
standard-cell area                     768,799 um2
utilization                            51.3%
clock latency, skew (slow)             2.39 ns, 0.79 ns
port register skew (slow)              0.46 ns
scan chains                            8 of 819 flops, 2 lockup latches
hold endpoints within 20 ps (fast)     15
pins over 1.0 ns transition (slow)     505
=====================================  ==========================

The last two lines size the ECO. They come from ``make eco-size``, which
times the routed base on sign-off's own parasitics. The flow's own extraction
read hold 0.19 ns worse at the SRAM input pins (439 endpoints within 20 ps),
so the flow's final report is not used for hold.

The worst setup path is in the rewrite stage, from ``u_rewrite.s8_valid`` to
``u_rewrite.out_data[35]``, 17 gate levels::

    2.557 ^ u_rewrite.s8_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    3.472 ^ u_rewrite.s8_valid$_DFF_PN0_/Q   136 fF, slew 0.86 ns
    9.782 ^ place10864/X (sg13g2_buf_1)       94 fF
   10.447 v u_rewrite.out_data[35]$_DFF_P_/D
   -0.329   slack (VIOLATED)

The logic is short enough; the size-1 flop and buffer on long wires and
0.39 ns of clock skew between the launching and capturing branches make the
miss, so it goes to the ECO rather than to the RTL. Only the worst paths in
the report were read; the other failing endpoints were not traced one by one.
The hold misses are two scan data pins in lane 0.

Shift mode first read -0.745 ns of hold from ``u_cong.ready_q`` to the
synchronizer's data pin, the one path that the flow never repairs for hold
because the functional SDC removes its hold check. In shift every flop takes
its scan input, so that data pin captures nothing, and constraints/shift.sdc
now removes the hold check there too, with its reason. signoff-timing then
read -0.051 ns, the same two scan pins as in func.

Electrical misses: 25 pins over the 1.5 ns slew limit (worst 1.876 ns), 26
table SRAM ``A_DOUT`` pins over the 64 fF that their Liberty tables reach
(worst 88.8 fF), 15 pins with fanout 16 against the limit of 8, and 235 ports
that meet logic with no buffer between, because the base flow never buffers
its ports. Twelve of the fanout misses are the first buffers of gated clock
branches (host response stages, table request, side band delay stages,
rewrite stage 10), where the tree builder's root ignored the leaf cluster
size; the rest are two repair buffers and ``u_rewrite.out_valid``.

Clocks
------

``make clock-report`` reads the routed base with sign-off's parasitics in each
mode (flow/clock_report.tcl). Register latency, spread and mean, and the SRAM
clock pins (early latency, from the capture clock of a path into the port's
address), in func:

=============================  ====================  ====================
figure                         slow                  fast
=============================  ====================  ====================
core_clk register latency      1.83 to 2.85 ns       0.79 to 1.21 ns
core_clk mean register         2.39 ns               1.02 ns
core_clk setup skew (report)   1.63 ns               0.84 ns
qm_clk register latency        0.88 to 1.13 ns       0.34 to 0.45 ns
qm_clk mean register           1.07 ns               0.42 ns
table SRAM clocks, lane 0      1.94 to 2.54 ns       0.84 to 1.07 ns
table SRAM clocks, lane 1      2.12 to 2.47 ns       0.92 to 1.05 ns
bitmap read clocks (core_clk)  2.01 and 2.23 ns      0.87 and 0.97 ns
bitmap write clocks (qm_clk)   0.88 ns               0.34 ns
=============================  ====================  ====================

The early latencies at the SRAM pins are not directly comparable with the mean
register arrival, which is taken midway between early and late. Read that way,
banks 0 and 1 are clocked about 0.1 to 0.4 ns after the mean register at the
slow corner, which costs their read paths (the worst, bank 0 into
``entry0_q``, has 21 ps of setup slack). Banks 2 and 3 are clocked about 0.3
to 0.45 ns earlier than banks 0 and 1. Shift mode gives the same register
figures; the SRAMs have no timed path there, since ``scan_en`` holds them off.

Own checks
----------

On the final netlist: the scan shift simulation through all eight chains,
the SRAM pin reset check and the four-state reset simulation on the
synthesized netlist, each with its fault run (``make own-checks``). Results
are in runs/own-checks.txt.

Not done
--------

The ECO (hold, slew, capacitance and fanout repair on the routed base) is the
next step. The IR drop feeds the grid over all 52 TopMetal1 pins of each rail,
since the chip's feed points are not known here, so the figure shows little.
The stock density rules were not run.
