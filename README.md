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

The picture is the base of run release-1.4 (`make routed-image`): the table banks in two
columns on the flanks with their channels, the bitmaps at the south of the
centre, and the cell density (red is dense) under the north edge, which
carries the word streams and descriptors. The east edge has `qm_clk` and the
congestion bus, the south edge scan.

## Release 1.4

Release 1.4 is commit 5addb63, and its figures come from run release-1.4: a
`make signoff` in a clean clone of that commit with an empty build folder,
started at 09:24 on 2026-12-24, with nothing pulled in
(runs/release-1.4.rst). It puts spare cells into the base and shows that they
serve: a third revision, `fix`, carries a small functional change into the
production stepping's finished database in metal and vias alone.

| revision | what it is | `make signoff` verdict |
|---|---|---|
| base | the first stepping, now with 51 spare clusters | SIGNOFF PASS, 29 checks passed |
| eco | the production stepping, delivered, function frozen | SIGNOFF PASS, 30 checks passed |
| fix | the production stepping's metal-only successor, with the link-management rule | SIGNOFF PASS, 30 checks passed |

`make signoff` ended at 11:44 with no failed target in its log, so it
exited 0: every sign-off check and every own check passed, each fault run
failing as it must, and signoff/pending is empty (runs/release-1.4.rst says
how the exit status was read). Every target of release 1.4 is met. What
stays open is listed under Status.

The commits after 5addb63 change only README.md, runs/ and doc/ (records,
documents and the regenerated integration tables); no flow script,
constraint, check or sign-off file. An earlier clean run of commit 2400656,
release-1.4b, passed sign-off for all three revisions but exited 2: the
clock-cells check's fault copy tried to move the clock pin of a spare flop,
which is do-not-touch (ODB-0370). Commit 5addb63 leaves do-not-touch flops
out of that copy and adds `make spares-frozen` and `make fix-image`
(runs/release-1.4.rst).

Release 1.3 is commit 8b0d221. It rebuilds with `make signoff` from a clean
checkout of that commit (runs/release-1.3.rst). Release 1.2 is commit
665e820 and release 1.1 is commit dd8c86c; each rebuilds the same way
(runs/release-1.2.rst, runs/release-1.1.rst), and each was signed off against
the outline limits of its time (a die of 4.44 to 4.62 mm2), which the
specification has since replaced with 4.25 to 4.50 mm2. Release 1.0 is
described in runs/release-1.0.rst.

## Targets and results

The RTL of base and eco is that of commit 190373f (RTL freeze). The fix's is
that RTL with eco/fix_rtl.patch, applied by make to a copy. The figures come
from run release-1.4 (runs/release-1.4.rst), and runs/signoff.csv holds the
recorded sign-off figures of the three revisions.

| target | specification | base | eco | fix | run |
|---|---|---|---|---|---|
| throughput, lookups, latency | 14.7 Gb/s, 2 per cycle, 13 cycles fixed | 14.721 Gb/s, 2, 13 in every run | same RTL | patched bench, the same | bench |
| setup, slow, both modes | 0 ns WNS | +0.008 ns | +0.175 ns | +0.175 ns | release-1.4 |
| hold, slow and fast, both modes | 0 ns WNS (40 ps; eco and fix 60 ps uncertainty) | +0.020 ns | +0.011 ns | +0.011 ns | release-1.4 |
| transition, capacitance, fanout, port buffers | 1.5 ns (eco and fix 1.0), SRAM inputs 0.595 ns; Liberty, 8; every switching port | 0 over | 0 over | 0 over | release-1.4 |
| spare cells | 1 to 2% of the standard-cell area | 740 cells in 51 clusters, 8,128.5 um2, 1.15% | unchanged (`make spares-frozen`) | 44 used | release-1.4, runs/spares.rst |
| standard cells other than spares | at most 708,000 um2 | 699,518 um2 | | | release-1.4 |
| utilization with spares | 49 to 51% (make utilization) | 50.18% | frozen outline | frozen outline | release-1.4 |
| outline, pins, SRAMs, grid | release 1.3's | 2,646.72 x 1,659.42 um, 4.392 mm2, 1.595; pins, SRAMs and grid unchanged | frozen | frozen | release-1.4 |
| clock cells | at most 1,500 buffers on the clock nets, no delay cell, none under size 4, fanout 8 | 1,428, no delay cell, none under size 4, fanout 8 at most (make clock-cells) | same tree | same tree | release-1.4 |
| core_clk register skew | 0.30 ns at slow and at fast (make clock-report) | 0.214 ns slow, 0.145 ns fast | 0.218 ns slow, 0.148 ns fast | same tree (frozen) | release-1.4 |
| mean register insertion delay | 2.5 ns at slow | 2.070 ns | 2.071 ns | same tree (frozen) | release-1.4 |
| clock network power | 16 mW on the workload (make clock-power) | 14.14 mW | 14.16 mW | | release-1.4 |
| power | under 69 mW on the workload | 65.38 mW | 65.47 mW | 65.50 mW | release-1.4 |
| scan | 8 balanced chains, spare flops in them | 8 chains of 822 or 823 flops, shift simulated | shift simulated | shift simulated | release-1.4 |
| ECO size | 4% of cells, hold buffers under 10% of cell area | | 1.49% touched, 5 hold buffers (0.01%) | | release-1.4, runs/eco.rst |
| fix | no cell added, removed, moved or resized; base layers, tree, pins, outline and TopMetal1 grid kept | | | 0 cells added, removed, moved or resized; base layers, clock tree, pins, pin order, outline, TopMetal1 and TopVia1 unchanged; 103 nets rerouted | release-1.4, runs/fix.rst |
| static IR drop | 3% per rail | 0.044% (0.528 mV) | 0.046% (0.546 mV) | 0.046% (0.546 mV) | release-1.4 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | release-1.4 |
| mutants, coverage | 26 of 30 and 14 of 20, 90% | passed | same RTL | passed on the patched RTL | release-1.4, CI |

Against release 1.3 the base gained 8,128.5 um2 of spares and lost 1,871 um2
of other cells, and the register skew at slow fell from 0.297 to 0.214 ns
(runs/release-1.4.rst has the before-and-after table).

## Status

The base of release-1.4 passed the whole sign-off in both modes at the slow,
typical and fast corners: SIGNOFF PASS. It carries 740 spare cells in 51
clusters (8,128.5 um2, 1.15% of the standard-cell area), with 26 spare flops
on the `core_clk` tree and in the eight chains, which stay balanced at 822
and 823 flops and shift in `make scan-shift` (runs/spares.rst). Its other
standard cells take 699,518 um2 and its utilization is 50.18%. It meets the
clock targets of release 1.2: 1,428 buffers on the clock nets, with no delay
cell, none under size 4 and no net over fanout 8, a `core_clk` register skew
of 0.214 ns at slow and 0.145 ns at fast, a mean insertion delay of 2.070 ns
at slow, 14.14 mW in the clock network and 65.38 mW for the block, against
69 mW.

The ECO revision, made by `make eco` from that base, passed the whole
sign-off at the production stepping's limits (60 ps hold uncertainty, 1.0 ns
transition): SIGNOFF PASS, with its logic, clock tree, pins, pin order,
outline and TopMetal1 grid unchanged (sign-off's touched figure 1.86%). It
touched 1.49% of the cells, added 5 hold buffers (0.01% of the cell area),
and left every spare as it was (`make spares-frozen`: 740 compared, 0
changed; runs/eco.rst).

The fix revision, made by `make fix` on the ECO's finished database, passed
the whole sign-off at the same limits: SIGNOFF PASS, with 0 cells added,
removed, moved or resized, the base layers, clock tree, pins, pin order,
outline, TopMetal1 and TopVia1 unchanged, and 103 nets rerouted. It uses 44
spares (21 gates on lookup lane 0, 21 gates and two size-4 buffers on
lane 1), and its sign-off proves its layout equal to the
patched RTL's synthesis (runs/fix.rst).

Open and weak points of release 1.4:

- The base's setup margin is thin: +0.008 ns at slow, on the FCS path of
  `u_rewrite` into `out_data[22]`, whose register is clocked 0.20 ns before
  the launching one. The ECO and the fix read +0.175 ns.
- The fix stage closes antennas by routing alone, as no diode may be added.
  No antenna arose on its nets, so its path for a violation is not
  exercised by any run.
- 46 of the ECO's 119 first-round slow-edge nets still trace to drivers that
  the tree stage's recovery sized down; they cross 1.0 ns only with routed
  wire, and the limit there stays the placed estimate (runs/eco.rst).
- The spare plan was judged by reach and count, not by a second functional
  change: only the link-management change has been carried out on it.

The project's own checks are `make scan-shift`, `make sram-pin-reset`,
`make reset-sim`, `make reset-sim-routed`, `make utilization`,
`make clock-report`, `make clock-cells`, `make clock-power`, for the ECO
`make eco-frozen` and `make spares-frozen`, for the fix `make fix-bench-fault`
and the scan shift and routed reset simulation on its netlist. Each check has
a fault target that shows it failing. `make area-breakdown`,
`make eco-hold-report`, `make slow-edge-trace` and `make fix-report` are
reports: they judge no figure, and fail only when an input is missing or a
row does not add up. `clock-report` judges the `core_clk` register skew at
slow and fast and the mean insertion delay at slow. `clock-cells` traces the
clock network from the two clock ports and counts its buffers, inverters and
delay cells by master, with the fanout of every clock net. `clock-power` sums
sign-off's per-instance power over those cells and the clock gates, so it
runs after `signoff run`. The four-state reset simulation runs on netlists,
because Icarus cannot elaborate the RTL (packed array parameters,
loop-indexed writes to struct fields): `reset-sim` on the synthesized one and
`reset-sim-routed` on the one written from the routed database, with scan
off. It drives a word with two frame starts, so that lookup lane 1 reads its
banks too, and it fails unless every table read register has left X. Both
use the kit's cell models with 100 ps added to every flop and latch output,
because with no delay at all a flop behind the clock tree can take the value
its neighbour launched on the same edge. In the routed netlist `scan_out`
shows the chain ends, some of which are SRAM read registers without reset,
so there it is reported and not judged. Block-level metal density is not
judged, because fill belongs to the chip.

RTL freeze is declared at commit 190373f (doc/plan.rst, RTL freeze). After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit; the fix's change stands as a patch in eco/ and leaves
rtl/ as it is.

## Review of release 1.3

- a. Skew margin. The rise from 0.248 to 0.297 ns at slow came from the early
  end: one branch of a single leaf on a short trunk path, with every cell
  above it at size 4, came 0.19 ns under the median, and the trim can only
  slow a branch by sizing down. Such branches now get one more stage after
  the trim, before and after routing (runs/clock-tree.rst, "Release 1.4:
  early branches"). On release 1.3's own routed tree this gave 0.215 ns
  against 0.294; release 1.4 reads 0.214 ns at slow and 0.145 ns at fast,
  86 ps inside the 0.30 ns limit.
- b. The ECO's slow edges. `make slow-edge-trace` follows each of the ECO's
  first-round edges over 1.0 ns to its driver: on release 1.3, 92 of 169
  nets hang on drivers that the tree stage's area recovery sized down. The
  recovery now gives its old size back to every driver that it sized onto an
  edge over 1.0 ns (379 in the release run). The ECO's first round found 459
  slew violations (527 in release 1.3, 273 in release 1.2) and the ECO
  touched 1.49% of the cells (1.84%); 46 of 119 nets still trace to the
  recovery, because they cross 1.0 ns only with their routed wires. Holding
  those would cost area in every revision to save budget that the ECO does
  not need, so the limit stays at the placed estimate (runs/eco.rst,
  "Release 1.4").
- c. PDN-0110. The 24 warnings are slivers of 0.18 by 2.2 um where the core
  grid's VSS Metal5 stripes end at the east bank column's halo under the
  edge of a VSS TopMetal1 stripe. A TopVia1 needs 0.62 um of Metal5 and
  1.26 um of TopMetal1 across, so none fits, and none belongs: both shapes
  are one net, and each stripe reaches TopMetal1 at its full VSS crossings
  every 100.8 um (runs/flow-pdn.rst, "PDN-0110 at the east bank column").
  The grid stays, with the release 1.3 supply pins.

## Using it

Tools: the `signoff` command (the project's sign-off, which this project
needs), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow scripts' IHP
platform under `$FLOW_HOME` for its LEF, Liberty and stream script.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/sorong_pcl.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with its
checks (`make ci-flow`), `signoff run --early` on the placed database, the
floorplan check with its fault run, the fix revision's patched bench,
coverage and mutants (`make ci-fix`), and the patched bench's fault run
against the frozen RTL (`make fix-bench-fault`). It took 17 minutes, beside the release run, on a
clean clone of commit 5addb63.

| target | what it makes |
|---|---|
| `make place`, `cts`, `groute`, `droute`, `clock-balance`, `post`, `final` | the stages, each saving a database in build/flow |
| `make gds`, `make views` | build/flow/9_final.gds, and build/flow/views: GDS, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF of each corner, SDC of each mode |
| `make own-checks` | scan shift, SRAM pin reset, reset simulation, utilization, the clock report and the clock cells, each check with its fault run |
| `make clock-power` | the clock network power from a finished sign-off run |
| `make area-breakdown` | a report: the routed base's standard-cell area by cause, spares in a row of their own, from its stage databases (build/flow/reports/area_breakdown.tsv) |
| `make eco`, `make eco-views` | the ECO revision in build/eco, from the routed base, and its views |
| `make eco-hold-report` | a report: each hold buffer and delay cell that the ECO added, its round, its endpoint and that endpoint's setup slack before and after |
| `make slow-edge-trace` | a report: the drivers of the ECO's first-round edges over 1.0 ns, by what the base's tree stage did to their size |
| `make spares-frozen`, `make spares-frozen-fault` | every spare cell of the ECO against the base's (master, place, status, the net on each pin); the fault run compares the fix, which rewires some |
| `make fix-sources`, `make fix-synth` | the patched RTL and bench in build/fix/src, and the fix's synthesis netlist by the same script |
| `make fix`, `make fix-views` | the fix revision in build/fix from the finished ECO database, metal only, and its views |
| `make fix-report`, `make fix-image` | the fix's record (build/fix/reports/fix_record.txt) and runs/fix.png |
| `make signoff` | the three revisions from a clean checkout to GDS and views, their own checks, and the whole `signoff run` of each (`--record`), side by side |
| `make integration-tables` | the pin and SRAM tables of doc/integration.rst, from the final database |
| `make routed-image`, `make placed-image`, `make spares-image` | runs/routed.png, runs/placed.png and runs/spares.png |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and reference model |
| constraints/ | SDC for `func` and `shift`, and the ECO's |
| eco/ | the fix revision's patches of the RTL and bench, and its design file |
| flow/ | one script per stage, the spares, the ECO, the fix, CI checks |
| scripts/ | floorplan check, the project's own sign-off scripts, the integration tables and the IR feed points |
| signoff/ | sign-off configuration (variants base, eco and fix), locked limits, pending list |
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
  become 224 cells in the layout; the copies share their gate's enable and
  test enable, and sign-off's equivalence check proves the result.
- The base's setup slack at slow is +0.008 ns (release 1.3: +0.072 ns). The
  worst path runs through the FCS logic into `u_rewrite.out_data`, whose
  register is clocked 0.20 ns before the launching one, with two size-1
  buffers driving 0.17 and 0.18 pF on it (runs/release-1.4.rst). The ECO
  reads +0.175 ns.
- The area recovery after the tree (`repair_timing -recover_power`) takes no
  setup margin of its own; the setup repair after it restores the stage's
  0.1 ns margin. It now keeps edges under 1.0 ns on placed parasitics only,
  so 46 of the ECO's 119 first-round slow nets still trace to it.
- The fix used 44 spares from six clusters round each lane's key register
  and one beside lane 1's probe flop; 364 of the 408 two-input, AOI21,
  OAI21, mux and buffer spares stay free. A later change away from the
  lookup lanes finds its clusters on the 300 um grid, along the north band
  and at the channel mouths, which hold fewer gates within reach of any
  one point than the lanes' rings do.
- The fix takes a key bit net that already drives eight pins through a
  spare buffer, and moves that net's scan data pin behind it; the fix's
  scan shift simulation passes with it.
- The base keeps 10 ps of hold margin in its post-route repair, so the ECO's
  20 ps of extra hold uncertainty needs hold buffers: 5 in release 1.4
  (runs/eco.rst).
- The grid step logs 24 PDN-0110 warnings at the east bank column; no via
  fits or belongs there (runs/flow-pdn.rst).
- The IR drop is fed at assumed TopMetal2 strap crossings (doc/integration.rst);
  the chip's real straps are not known to this block.
- SRAM timing rests on the kit's Liberty views of the macros; no figure rests
  on a typical-only model, because the kit gives slow, typical and fast views.
