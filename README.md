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

The picture is the base of run release-1.2 (`make routed-image`): the table banks in two
columns on the flanks with their channels, the bitmaps at the south of the
centre, and the cell density (red is dense) under the north edge, which
carries the word streams and descriptors. The east edge has `qm_clk` and the
congestion bus, the south edge scan.

## Release 1.2

Release 1.2 is commit 665e820, and its figures come from run release-1.2: a
`make signoff` in a clean clone of that commit with an empty build folder,
started at 19:05, with nothing pulled in (runs/release-1.2.rst). Later
commits carry records and documents only. It rebuilt the clock tree for
power: the tree is balanced by its structure instead of by padding
(runs/clock-tree.rst).

| revision | `make signoff` verdict |
|---|---|
| base | SIGNOFF PASS, 29 checks passed |
| eco | SIGNOFF PASS, 30 checks passed |

`make signoff` ended with status 2. The utilization check fails, because the
smaller tree leaves the frozen outline at 48.85% against 49 to 51%, and that
miss stands in signoff/pending. `make eco-hold-report` stopped on a fault of
its own script, fixed after the release commit (see Status).

Release 1.1 is commit dd8c86c, and `make signoff` rebuilds it from a clean
checkout of that commit (runs/release-1.1.rst). Release 1.0 is described in
runs/release-1.0.rst.

## Targets and results

The RTL is that of commit 190373f (RTL freeze). The figures of both revisions
come from run release-1.2 (runs/release-1.2.rst). runs/signoff.csv holds the
recorded sign-off figures of the base and the ECO.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| throughput | 14.7 Gb/s | 14.721 Gb/s | same RTL | bench `test=workload` |
| lookups per cycle | 2 | 2 | same RTL | bench `test=workload` |
| latency | 13 cycles, fixed | 13 in every run | same RTL | all 12 bench runs |
| setup, slow, both modes | 0 ns WNS | +0.130 ns | +0.123 ns | release-1.2 |
| hold, slow and fast, both modes | 0 ns WNS (40 ps, ECO 60 ps uncertainty) | +0.013 ns | +0.017 ns | release-1.2 |
| transition | 1.5 ns (ECO 1.0), SRAM inputs 0.595 ns | 0 pins over | 0 pins over | release-1.2 |
| capacitance, fanout | Liberty, 8 | 0 over, 0 over | 0 over, 0 over | release-1.2 |
| a buffer at each port | every switching port | 0 ports without | 0 ports without | release-1.2 |
| clock cells | at most 1,500 buffers on the clock nets, no delay cell, none under size 4, fanout 8 | 1,374 (make clock-cells) | same tree | release-1.2 |
| core_clk register skew | 0.30 ns at slow and at fast (make clock-report) | 0.248 ns slow, 0.151 ns fast | 0.247 ns slow, 0.153 ns fast | release-1.2 |
| mean register insertion delay | 2.5 ns at slow | 2.109 ns | 2.104 ns | release-1.2 |
| clock slew at typical | 150 ps | 120.9 ps | 122.0 ps | release-1.2 |
| clock network power | 16 mW on the workload (make clock-power) | 14.17 mW | 14.17 mW (recorded) | release-1.2 |
| power | 69 mW on the workload (sign-off goal) | 65.68 mW | 65.75 mW (recorded) | release-1.2 |
| outline | 4.44 to 4.62 mm2, 1.57 to 1.63 | 2,688.00 x 1,685.88 um, 4.532 mm2, 1.594 | frozen | release-1.2, runs/outline.rst |
| utilization | 50% (49 to 51%, make utilization) | 48.85%, missed | frozen outline | release-1.2, signoff/pending |
| ECO size | 4% of cells, hold buffers under 10% of cell area | | 0.92% of cells touched, 15 hold buffers (0.03% of cell area) | release-1.2, runs/eco.rst |
| size | about 30,000 cells (limit 60,000 at synthesis) | 27,068 cells at synthesis | | release-1.2 |
| scan | 8 balanced chains | 8 chains of 819 flops, shift simulated | shift simulated | release-1.2 |
| static IR drop | 3% per rail | 0.047% (0.566 mV) worst, strap feed | passed | release-1.2 |
| DRC, LVS, antennas, routing | clean | 0 (main and extra rules), clean, 0, 0 | 0, clean, 0, 0 | release-1.2 |
| mutants, coverage | 85% caught, 90% | passed (sign-off mutants and coverage) | same RTL | release-1.2 |

Against release 1.1 the clock network went from 5,076 cells and 28.0 mW to
1,374 cells and 14.17 mW, and the block from 79.57 to 65.68 mW
(runs/release-1.2.rst has the table by master and corner).

## Status

The base of release-1.2 passed the whole sign-off in both modes at the slow,
typical and fast corners: SIGNOFF PASS. It meets the clock targets of release
1.2: 1,374 buffers on the clock nets, with no delay cell, none under size 4
and no net over fanout 8, a `core_clk` register skew of 0.248 ns at slow and
0.151 ns at fast, a mean insertion delay of 2.109 ns at slow, 14.17 mW in the
clock network and 65.68 mW for the block, against 69 mW. Its own checks
passed, each fault run failing as it must, except utilization (48.85%, in
signoff/pending).

The ECO revision, made by `make eco` from that base, passed the whole sign-off at the production stepping's limits (60 ps hold uncertainty, 1.0 ns transition): SIGNOFF PASS, with its logic, clock tree, pins, pin order, outline and TopMetal1 grid unchanged (sign-off's touched figure 1.06%). It touched
0.92% of the cells and added 15 hold buffers (0.03% of the cell area), 8 of
the resizer's 11 on the north-edge input registers, none with negative setup
slack. `make eco-hold-report` stopped in the release run on an antenna diode's
unconstrained pin. Commit efb6552 fixes it, and its table in runs/eco.rst
comes from the fixed report run on the release databases.

The project's own checks are `make scan-shift`, `make sram-pin-reset`,
`make reset-sim`, `make reset-sim-routed`, `make utilization`,
`make clock-report`, `make clock-cells`, `make clock-power` and, for the ECO,
`make eco-frozen` and `make eco-hold-report`. Each check has a fault target
that shows it failing, except the hold-buffer report. `clock-report` judges the
`core_clk` register skew at slow and fast and the mean insertion delay at
slow. `clock-cells` traces the clock network from the two clock ports and
counts its buffers, inverters and delay cells by master, with the fanout of
every clock net. `clock-power` sums sign-off's per-instance power over those
cells and the clock gates, so it runs after `signoff run`. The four-state
reset simulation runs on netlists, because Icarus cannot elaborate the RTL
(packed array parameters, loop-indexed writes to struct fields): `reset-sim`
on the synthesized one and `reset-sim-routed` on the one written from the
routed database, with scan off. It drives a word with two frame starts, so
that lookup lane 1 reads its banks too, and it fails unless every table read
register has left X. Both use the kit's cell models with 100 ps added to every
flop and latch output, because with no delay at all a flop behind the clock
tree can take the value its neighbour launched on the same edge. In the routed
netlist `scan_out` shows the chain ends, some of which are SRAM read registers
without reset, so there it is reported and not judged. Block-level metal
density is not judged, because fill belongs to the chip.

RTL freeze is declared at commit 190373f (doc/plan.rst, RTL freeze). After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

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
| `make own-checks` | scan shift, SRAM pin reset, reset simulation, utilization, the clock report and the clock cells, each check with its fault run |
| `make clock-power` | the clock network power from a finished sign-off run |
| `make eco`, `make eco-views` | the ECO revision in build/eco, from the routed base, and its views |
| `make signoff` | both revisions from a clean checkout to GDS and views, their own checks, and the whole `signoff run` of each (`--record`), the base's sign-off beside the ECO |
| `make integration-tables` | the pin and SRAM tables of doc/integration.rst, from the final database |
| `make routed-image`, `make placed-image` | runs/routed.png and runs/placed.png |

On 15 cores with other runs beside it, `make signoff` took 2 hours on run
release-1.2 (19:05 to 21:05).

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
- The clock tree copies clock gates into local parts, so 92 gates of the RTL
  become 225 cells in the layout; the copies share their gate's enable and
  test enable, and sign-off's equivalence check proves the result.
- The utilization of the frozen outline is under the 49% bound since the
  clock tree shrank (signoff/pending).
- The base keeps more hold slack than its own 10 ps margin needs, because the
  tree-stage and global-route repairs hold 50 ps, so the ECO's 20 ps of extra
  hold uncertainty needs no hold buffer (runs/eco.rst).
- The IR drop is fed at assumed TopMetal2 strap crossings (doc/integration.rst);
  the chip's real straps are not known to this block.
- SRAM timing rests on the kit's Liberty views of the macros; no figure rests
  on a typical-only model, because the kit gives slow, typical and fast views.
