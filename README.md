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

The picture is the signed-off base of run release-1.0b (`make routed-image`): the table banks in two
columns on the flanks with their channels, the bitmaps at the south of the
centre, and the cell density (red is dense) under the north edge, which
carries the word streams and descriptors. The east edge has `qm_clk` and the
congestion bus, the south edge scan.

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from
run release-1.0b, `make signoff` of the flow at commit ba2c500 (the last
commit that changes a flow or check script; later commits carry records and
documents only), rebuilt from the post-route stage on a routed database made by
the clean build release-1.0 (runs/release-1.0.rst says exactly what each run
built).

| revision | `make signoff` verdict | `signoff run --release` |
|---|---|---|
| base | SIGNOFF PASS, 29 checks passed | SIGNOFF PASS, 30 checks passed |
| eco | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed |

A `--release` run leaves the kit's extra DRC rules out at this size; the
`make signoff` runs, which pass DRC with them, cover that. The own clock report
misses its 0.30 ns target (0.441 ns), which stands in
signoff/pending, so `make signoff` ends with a failing status and the design
is not fully signed off. The clean build release-1.0 itself failed the base's
electrical check on 5 SRAM input pins, whose fix (ba2c500) release-1.0b
carries.

## Targets and results

The RTL is that of commit 190373f (RTL freeze). The figures of both revisions
come from run release-1.0b, `make signoff` of the flow at commit ba2c500
(runs/release-1.0.rst). runs/signoff.csv holds the recorded
sign-off figures of the base and the ECO.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| throughput | 14.7 Gb/s | 14.721 Gb/s | same RTL | bench `test=workload` |
| lookups per cycle | 2 | 2 | same RTL | bench `test=workload` |
| latency | 13 cycles, fixed | 13 in every run | same RTL | all 12 bench runs |
| setup, slow, both modes | 0 ns WNS | +0.014 ns | +0.037 ns | release-1.0b |
| hold, slow and fast, both modes | 0 ns WNS (40 ps, ECO 60 ps uncertainty) | +0.033 ns | +0.016 ns | release-1.0b |
| transition | 1.5 ns (ECO 1.0), SRAM inputs 0.595 ns | 0 pins over | 0 pins over | release-1.0b |
| capacitance, fanout | Liberty, 8 | 0 over, 0 over | 0 over, 0 over | release-1.0b |
| a buffer at each port | every switching port | 0 ports without | 0 ports without | release-1.0b |
| core_clk register skew, slow | 0.30 ns (make clock-report) | 0.441 ns (missed) | 0.435 ns (tree frozen) | release-1.0b, runs/clock-tree.rst |
| clock slew at typical | 150 ps | 125.6 ps | 139.3 ps | release-1.0b |
| outline | 4.44 to 4.62 mm2, 1.57 to 1.63 | 2,688.00 x 1,685.88 um, 4.532 mm2, 1.594 | frozen | release-1.0b, runs/outline.rst |
| utilization | 50% | 49.59% (make utilization) | 49.66% | release-1.0b |
| ECO size | 4% of cells, hold buffers under 10% of cell area | | 0.74% of cells touched (291), hold buffers 0.00% of area | release-1.0b, runs/eco.rst |
| size | about 30,000 cells (limit 60,000 at synthesis) | 27,068 cells at synthesis, 39,381 placed | | release-1.0b |
| scan | 8 balanced chains | 8 chains of 819 flops, shift simulated | shift simulated | release-1.0b |
| static IR drop | 3% per rail | VSS 0.053%, VDD 0.049% (strap feed) | VSS 0.053%, VDD 0.049% | release-1.0b, runs/ir-drop.rst |
| power | recorded | 74.27 mW (clock 22.68 mW) on the workload | 74.33 mW | release-1.0b |
| DRC, LVS, antennas, routing | clean | 0 (main and extra rules), clean, 0, 0 | 0, clean, 0, 0 | release-1.0b |
| mutants, coverage | 85% caught, 90% | 30 of 30 (control 19 of 20), lines 100%, branches 99.6% | same RTL | release-1.0b |

## Status

The base of release-1.0b passed the whole sign-off in both modes at the
slow, typical and fast corners: SIGNOFF PASS. Its own checks passed (scan
shift through all eight chains, the four-state reset simulation, the SRAM pin
reset check, utilization), each fault run failing as it must, except the
clock report: `core_clk` register skew is 0.441 ns at slow against the
0.30 ns target. The tree is balanced on placed parasitics, and routing adds
about 0.2 ns of spread (runs/clock-tree.rst). That miss stands in
signoff/pending under `clock_skew` after three attempts, so the design is not
signed off in full.

The ECO revision of release-1.0b, made by `make eco` from that signed-off base,
passed the whole sign-off at the production stepping's limits (60 ps hold
uncertainty, 1.0 ns transition): SIGNOFF PASS, with its logic, clock tree,
pins, pin order, outline and TopMetal1 grid unchanged and its netlist proved
equal to the synthesized netlist. It touched 0.74% of the base's cells and
added no hold buffer. Its own checks passed (frozen SRAMs and grid with the
fault run, scan shift, hold-buffer setup report) except the clock report,
whose tree is the base's.

Closed in this work: flow timing now equals sign-off's (runs/correlation.rst),
the clock tree meets fanout 8 and the clock slew limit with its register skew
halved (runs/clock-tree.rst), every port and SRAM output is buffered
(runs/electrical.rst), setup and hold close in the base flow with a post-route
stage (runs/setup-hold.rst), the die follows the locked outline
(runs/outline.rst), and the IR drop is measured at assumed chip strap
crossings (runs/ir-drop.rst). runs/runs.csv lists every run.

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
| `make place`, `cts`, `groute`, `droute`, `post`, `final` | the stages, each saving a database in build/flow |
| `make gds`, `make views` | build/flow/9_final.gds, and build/flow/views: GDS, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF of each corner, SDC of each mode |
| `make own-checks` | scan shift, SRAM pin reset, reset simulation, utilization and the clock report, each check with its fault run |
| `make eco`, `make eco-views` | the ECO revision in build/eco, from the routed base, and its views |
| `make signoff` | both revisions from a clean checkout to GDS and views, their own checks, and the whole `signoff run` of each (`--record`), the base's sign-off beside the ECO |
| `make integration-tables` | the pin and SRAM tables of doc/integration.rst, from the final database |
| `make routed-image`, `make placed-image` | runs/routed.png and runs/placed.png |

On 15 cores with other runs beside it, `make signoff` took 2 hours on the clean
build release-1.0, and 71 minutes for release-1.0b from the post-route stage.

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
- The `core_clk` register skew is 0.441 ns at slow, over the 0.30 ns target
  (signoff/pending); the port registers stay within 0.21 ns of the mean.
- The IR drop is fed at assumed TopMetal2 strap crossings (doc/integration.rst);
  the chip's real straps are not known to this block.
- SRAM timing rests on the kit's Liberty views of the macros; no figure rests
  on a typical-only model, because the kit gives slow, typical and fast views.
