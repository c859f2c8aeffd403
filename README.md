# Sorong-PCL

Sorong-PCL is the frame-relay and Cisco-HDLC classifier of a four-port OC-48
SONET line chip. It sits between the HDLC deframers and the ingress buffer
manager, looks up every frame's circuit in a 2,048-entry table (two copies, eight
512 x 64 SRAMs), marks FECN and BECN from a 4,096-queue congestion bitmap (four
256 x 16 two-port SRAMs), corrects the FCS of marked frames without buffering
them, and answers in-band host commands. It is one flat level, `sorong_pcl`, in
IHP SG13G2 at 115 MHz, with a fixed latency of 13 cycles. There is no
hierarchy of hardened blocks, so flat timing is the block's own timing.

![closed base](runs/routed.png)

The picture is the signed-off base of run release-1.1 (`make routed-image`): the table banks in two
columns on the flanks with their channels, the bitmaps at the south of the
centre, and the cell density (red is dense) under the north edge, which
carries the word streams and descriptors. The east edge has `qm_clk` and the
congestion bus, the south edge scan.

## Release 1.1

Release 1.1 is the commit that carries this README. Its figures come from
run release-1.1: `make signoff` in a clean clone of commit 672b354 with an
empty build folder, into which commit abf6d0c was pulled during detailed
routing. abf6d0c changes only the post-route repair procedure, which no
earlier stage calls, so the run is what a clean build of abf6d0c makes
(runs/release-1.1.rst). Later commits carry records and documents only.
`make signoff` ended with status 0: both revisions signed off and every own
check passed.

| revision | `make signoff` verdict |
|---|---|
| base | SIGNOFF PASS, 29 checks passed |
| eco | SIGNOFF PASS, 30 checks passed |

Release 1.0 (runs/release-1.0.rst) missed the 0.30 ns register skew target.
A clean `make signoff` of its commit (run release-1.0c) reproduced its
figures exactly.

## Targets and results

The RTL is that of commit 190373f (RTL freeze). The figures of both revisions
come from run release-1.1 (runs/release-1.1.rst), flow at commit abf6d0c. runs/signoff.csv holds the recorded
sign-off figures of the base and the ECO.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| throughput | 14.7 Gb/s | 14.721 Gb/s | same RTL | bench `test=workload` |
| lookups per cycle | 2 | 2 | same RTL | bench `test=workload` |
| latency | 13 cycles, fixed | 13 in every run | same RTL | all 12 bench runs |
| setup, slow, both modes | 0 ns WNS | +0.099 ns | +0.087 ns | release-1.1 |
| hold, slow and fast, both modes | 0 ns WNS (40 ps, ECO 60 ps uncertainty) | +0.030 ns | +0.015 ns | release-1.1 |
| transition | 1.5 ns (ECO 1.0), SRAM inputs 0.595 ns | 0 pins over | 0 pins over | release-1.1 |
| capacitance, fanout | Liberty, 8 | 0 over, 0 over | 0 over, 0 over | release-1.1 |
| a buffer at each port | every switching port | 0 ports without | 0 ports without | release-1.1 |
| core_clk register skew, slow | 0.30 ns (make clock-report) | 0.183 ns | 0.184 ns (tree frozen) | release-1.1, runs/clock-tree.rst |
| clock slew at typical | 150 ps | passed (sign-off clocks check) | passed | release-1.1 |
| outline | 4.44 to 4.62 mm2, 1.57 to 1.63 | 2,688.00 x 1,685.88 um, 4.532 mm2, 1.594 | frozen | release-1.1, runs/outline.rst |
| utilization | 50% | 50.23% (make utilization) | frozen outline | release-1.1 |
| ECO size | 4% of cells, hold buffers under 10% of cell area | | 0.86% of cells touched, 2 hold buffers | release-1.1, runs/eco.rst |
| size | about 30,000 cells (limit 60,000 at synthesis) | 27,068 cells at synthesis | | release-1.1 |
| scan | 8 balanced chains | 8 chains of 819 flops, shift simulated | shift simulated | release-1.1 |
| static IR drop | 3% per rail | passed (strap feed, runs/ir-drop.rst for the figures of release-1.0b) | passed | release-1.1 |
| power | recorded | 79.57 mW on the workload | 79.62 mW | release-1.1 |
| DRC, LVS, antennas, routing | clean | 0 (main and extra rules), clean, 0, 0 | 0, clean, 0, 0 | release-1.1 |
| mutants, coverage | 85% caught, 90% | passed (sign-off mutants and coverage) | same RTL | release-1.1 |

## Status

The base of release-1.1 passed the whole sign-off in both modes at the slow,
typical and fast corners: SIGNOFF PASS. Its own checks passed: scan shift
through all eight chains, the four-state reset simulation on the synthesized
and on the routed netlist, the SRAM pin reset check, utilization and the
clock report (`core_clk` register skew 0.183 ns at slow), each fault run
failing as it must. signoff/pending holds no row. The skew target was met by
a second clock balance on the routed tree's extracted parasitics
(runs/clock-tree.rst), at a cost of about 2,000 clock cells and 5.3 mW.

The ECO revision, made by `make eco` from that signed-off base, passed the
whole sign-off at the production stepping's limits (60 ps hold uncertainty,
1.0 ns transition): SIGNOFF PASS, with its logic, clock tree, pins, pin
order, outline and TopMetal1 grid unchanged. It touched 0.86% of the cells
and added 2 hold buffers, both on endpoints with positive setup slack. Its own
checks passed (frozen SRAMs and grid with the fault run, scan shift, routed
reset simulation, hold-buffer setup report, clock report).

RTL freeze is declared at commit 190373f (doc/plan.rst, RTL freeze). After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The project's own checks are `make scan-shift`, `make sram-pin-reset`,
`make reset-sim`, `make reset-sim-routed`, `make utilization`,
`make clock-report` and, for the ECO, `make eco-frozen` and
`make eco-hold-report`. Each check has a fault target that shows it failing,
except the two reports. The four-state reset simulation runs on netlists,
because Icarus cannot elaborate the RTL (packed array parameters,
loop-indexed writes to struct fields): `reset-sim` on the synthesized one and
`reset-sim-routed` on the one written from the routed database, with scan off.
Both use the kit's cell models with 100 ps added to every flop and latch
output, because with no delay at all a flop behind the clock tree can take
the value its neighbour launched on the same edge. In the routed netlist
`scan_out` shows the chain ends, some of which are SRAM read registers without
reset, so there it is reported and not judged. Block-level metal density is
not judged, because fill belongs to the chip.

## Using it

Tools: the `signoff` command (the project's sign-off, which this project
needs), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow scripts' IHP
platform under `$FLOW_HOME` for its LEF, Liberty and stream script.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/sorong_pcl.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its
checks (`make ci-flow`), `signoff run --early` on the placed database, and the
floorplan check with its fault run. It takes about 8 minutes.

| target | what it makes |
|---|---|
| `make place`, `cts`, `groute`, `droute`, `clock-balance`, `post`, `final` | the stages, each saving a database in build/flow |
| `make gds`, `make views` | build/flow/9_final.gds, and build/flow/views: GDS, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF of each corner, SDC of each mode |
| `make own-checks` | scan shift, SRAM pin reset, reset simulation, utilization and the clock report, each check with its fault run |
| `make eco`, `make eco-views` | the ECO revision in build/eco, from the routed base, and its views |
| `make signoff` | both revisions from a clean checkout to GDS and views, their own checks, and the whole `signoff run` of each (`--record`), the base's sign-off beside the ECO |
| `make integration-tables` | the pin and SRAM tables of doc/integration.rst, from the final database |
| `make routed-image`, `make placed-image` | runs/routed.png and runs/placed.png |

On 15 cores with other runs beside it, `make signoff` took 2 hours on run
release-1.1 (09:11 to 11:11).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and reference model |
| constraints/ | SDC for `func` and `shift`, and the ECO's |
| flow/ | one script per stage, the ECO, CI checks |
| scripts/ | floorplan check, the project's own sign-off scripts, the integration tables and the IR feed points |
| signoff/ | sign-off configuration (variants base and eco), locked limits, pending list |
| doc/ | specification, interface, integration notes, review table, verification plan |
| runs/ | run table, sign-off record and run records |

## Limitations

- A split Q.922 address is marked only when the port's next word comes within
  3 cycles; later frames leave unmarked and are counted.
- A read and a write of one bitmap row in the same cycles give an undefined mark
  for that frame; the FCS follows the mark written. The macro's datasheet gives
  no rule, so this stays an integration risk.
- The table SRAM's Liberty view gives its outputs a capacitance limit of
  6.4e-14 pF, which no load meets; those pins are held to the 64 fF that its
  tables reach instead (signoff/sorong_pcl.toml).
- The second clock balance adds about 0.17 ns of insertion delay and 5 mW of
  clock power, and the 5% clock derate makes paths between leaves with
  different chains a few ps more pessimistic.
- The IR drop is fed at assumed TopMetal2 strap crossings (doc/integration.rst);
  the chip's real straps are not known to this block.
- SRAM timing rests on the kit's Liberty views of the macros; no figure rests
  on a typical-only model, because the kit gives slow, typical and fast views.
