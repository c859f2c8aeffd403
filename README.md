# Sorong-PCL

Sorong-PCL is the frame-relay and Cisco-HDLC classifier of a four-port OC-48
SONET line chip. It sits between the HDLC deframers and the ingress buffer
manager, looks up every frame's circuit in a 2,048-entry table (two copies, eight
512 x 64 SRAMs), marks FECN and BECN from a 4,096-queue congestion bitmap (four
256 x 16 two-port SRAMs), corrects the FCS of marked frames without buffering
them, and answers in-band host commands. It is one flat level, `sorong_pcl`, in
IHP SG13G2 at 115 MHz, with a fixed latency of 13 cycles. There is no
hierarchy of hardened blocks, so flat timing is the block's own timing.

![routed layout](runs/routed.png)

The picture is the routed, filled base layout of run signoff-base (runs/signoff-base.rst).
The table banks stand in two columns on the flanks with their channels, the
bitmaps at the south of the centre, and the logic under the north edge, which
carries the word streams and descriptors. The east edge has `qm_clk` and the
congestion bus, the south edge scan.

## Targets and results

Figures come from commit 190373f (RTL), the flow of commit bb9b0cc, the ECO
script committed with runs/eco.rst, and the runs named. runs/signoff.csv holds
the recorded sign-off figures of the base and the ECO.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 14.7 Gb/s | 14.721 Gb/s | bench `test=workload` |
| lookups per cycle | 2 | 2 | bench `test=workload` |
| latency | 13 cycles, fixed | 13 in every run | all 12 bench runs |
| core_clk setup, slow, func | 0 ns WNS | base -0.329 ns (32 endpoints), ECO -0.172 ns (13) | signoff-base, eco |
| hold, every mode and corner | 0 ns WNS | base -0.050 ns (2 scan data pins), ECO +0.015 ns | signoff-base, signoff-timing, eco |
| transition, capacitance, fanout | 1.5 ns (ECO 1.0), Liberty, 8 | base 25, 26, 15 misses; ECO 95, 6, 0 | signoff-base, eco |
| a buffer at each port | every switching port | 235 ports without (ECO 221) | signoff-base, eco |
| size | about 30,000 cells | 24,763 logic cells, 27,068 in all | signoff-base, runs/size.rst |
| utilization | 50% | 51.3% routed | signoff-base |
| scan | 8 balanced chains | 8 chains of 819 flops, 2 lockup latches, shift simulated | runs/signoff-base.rst |
| static IR drop | 3% | 0.062% (grid fed over its TopMetal1 pins) | signoff-base |
| power | recorded | 80.1 mW on the workload at 115 MHz | signoff-base |
| DRC, LVS, antennas, routing | clean | 0 markers (main and extra rules), LVS clean, 0 router markers | signoff-base |
| mutants, coverage | caught, 90% | 30 of 30 (control 19 of 20), lines 100%, branches 99.6% | CI |

## Status

The design is not signed off. The whole sign-off ran on the routed base in
both modes at the slow, typical and fast corners (runs/signoff-base.rst), and
again on the first ECO of that base (runs/eco.rst, variant `eco`, verdict
SIGNOFF OPEN). In both, every check passes except `slack` and `electrical`,
which stand in signoff/pending with their figures. The ECO met hold and the
fanout limit and halved the setup miss; the SRAM read paths, the SRAM input
transitions and the missing port buffers are the next work.

Closed: the specification and interface, the review table, the full RTL, the
bench and reference model, mutants and coverage in CI, the constraints for
`func` and `shift`, and the flow from synthesis to GDS and hand-off views.
DRC, LVS, antennas, routing, equivalence, the RTL comparison, crossings,
structure, gate-level simulation, placement, macros, grid, IR drop and power
pass.

RTL freeze is declared at commit 190373f (doc/plan.rst, RTL freeze). After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

The project's own checks are `make scan-shift`, `make sram-pin-reset` and
`make reset-sim`, each with a fault target that shows it failing. The
four-state reset simulation runs on the synthesized netlist with the kit's cell
models, because Icarus cannot elaborate the RTL (packed array parameters,
loop-indexed writes to struct fields). The IR drop is measured with the grid
fed over all its TopMetal1 pins, which shows little; the chip's real feed
points are not known to this block.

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
| `make place`, `cts`, `groute`, `droute`, `final` | the stages, each saving a database in build/flow |
| `make gds` | build/flow/9_final.gds from the kit's cell and SRAM layouts |
| `make views` | build/flow/views: GDS, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF, SDC |
| `make own-checks` | scan shift, SRAM pin reset and reset simulation, each with its fault run |
| `make clock-report`, `make eco-size` | clock latency and skew per clock, mode and corner, and the ECO's size, on the last sign-off run's parasitics |
| `make signoff` | everything above, then the whole `signoff run` in both modes |
| `make eco`, `make signoff-eco` | the scripted ECO on the routed base (build/eco), from the last base sign-off's parasitics, and its sign-off |
| `make routed-image` | runs/routed.png |

A full build to GDS takes about 45 minutes on 8 threads and the whole sign-off
about 35 more.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | bench and reference model |
| constraints/ | SDC for `func` and `shift`, and the ECO's |
| flow/ | one script per stage, CI checks |
| scripts/ | floorplan check and the project's own sign-off scripts |
| signoff/ | sign-off configuration (variants base and eco), locked limits, pending list |
| doc/ | specification, interface, review table, verification plan |
| runs/ | run table, sign-off record and run records |

## Limitations

- A split Q.922 address is marked only when the port's next word comes within
  3 cycles; later frames leave unmarked and are counted.
- A read and a write of one bitmap row in the same cycles give an undefined mark
  for that frame; the FCS follows the mark written. The macro's datasheet gives
  no rule, so this stays an integration risk.
- The table SRAM's Liberty view gives its outputs a capacitance limit of
  6.4e-14 pF, which no load meets; those pins are held to the 64 fF that its
  tables reach instead (signoff/sorong_pcl.toml), and 26 of them exceed it in
  the base layout.
- The clock trees spread by 0.79 ns at the slow corner (signoff's skew figure),
  because the gated branches and the SRAM macro tree are built apart and
  balanced afterwards. The port registers still meet sign-off's clocks check.
