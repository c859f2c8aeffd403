First ECO on the routed base
============================

``make eco`` (flow/eco.tcl, 8 threads, 24 minutes) opened the routed base of
run signoff-base with sign-off's parasitics of that run and the ECO's
constraints (60 ps of hold uncertainty, 1.0 ns transition), repaired it, and
routed the touched nets again. ``signoff run signoff/sorong_pcl.toml -D
variant=eco -j 8 --record`` then judged build/eco/9_eco.odb and its GDS in both
modes at three corners (33 minutes). The verdict is SIGNOFF OPEN: 28 checks
pass, and ``slack`` and ``electrical`` stand in signoff/pending.

What the ECO did
----------------

- Split the 15 clock buffers that drove 16 sinks, each with a clone of the
  buffer that takes the half of the loads on its side.
- ``repair_design`` found 424 slew, 4 fanout and 88 capacitance misses, and
  resized 266 cells and added 217 buffers on 322 nets.
- Setup repair (0.05 ns margin) took 44 endpoints to +0.014 ns on its own
  estimate, with 65 cells resized; hold repair added 62 delay buffers.
- Legalized with the unchanged cells locked, destroyed the wires of the 1,483
  nets whose pins changed or moved, and routed them again: 0 router markers,
  then three antenna rounds (32 nets with 38 diodes, then one net twice), 0
  left.

Results
-------

=====================================  ===============  ===============
figure (sign-off)                      base             ECO
=====================================  ===============  ===============
setup WNS, slow, func                  -0.329 ns        -0.172 ns
setup failing endpoints                32               13
hold WNS (all modes and corners)       -0.051 ns        +0.015 ns
fanout misses                          15               0
SRAM output capacitance misses, slow   26               6
port buffers missing                   235              221
transition misses, slow                25 (1.5 ns)      95 (1.0 ns)
DRC markers, LVS, antennas             0, clean, 0      0, clean, 0
frozen logic, pins, outline            (start)          0 changes
cells added, resized, moved            (start)          294, 324, 160
nets rerouted (sign-off's count)       (start)          2,075
power                                  80.06 mW         80.23 mW
utilization                            51.3%            51.5%
=====================================  ===============  ===============

The remaining setup misses are table SRAM reads, from ``A_DOUT`` of the
banks into the ``entryN_q`` capture registers, where the banks are clocked late
against the registers (runs/signoff-base.rst, Clocks). The transition misses
are now judged against the ECO's 1.0 ns, and the SRAM data inputs against
their own 0.595 ns. The worst are ``u_lane1.u_bank3.u_sram/A_DIN[41]`` and
``u_lane1.u_bank2.u_sram/A_DIN[41]`` at 2.0 ns. The ECO made the SRAM inputs
worse: the worst SRAM input slew at typical was 0.43 ns in the base and is
1.18 ns after. Its cause was not traced.

A second attempt
----------------

A second version of the script added ``buffer_ports`` with the port buffers
held by dont-touch through repair, raised the setup margin to 0.15 ns and
turned off buffer removal in setup repair. Its first run stopped in hold
repair (RSZ-3009: a delay cell could not go ahead of a dont-touch port
buffer); with the buffers freed before hold repair, the next run stopped just
after legalizing with an error that the log does not show. It was not run
again this session, and the committed script is the one that made the
figures above.
