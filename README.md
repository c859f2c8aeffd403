# Sorong-PCL

Sorong-PCL is the frame-relay and Cisco-HDLC classifier of a four-port OC-48
SONET line chip. It sits between the HDLC deframers and the ingress buffer
manager, looks up every frame's circuit in a 2,048-entry table (two copies, eight
512 x 64 SRAMs), marks FECN and BECN from a 4,096-queue congestion bitmap (four
256 x 16 two-port SRAMs), corrects the FCS of marked frames without buffering
them, and answers in-band host commands. It is one flat level, `sorong_pcl`, in
IHP SG13G2 at 115 MHz, with a fixed latency of 13 cycles, and a second
implementation of it, the speed grade `sorong_pcl_125`, runs at 125 MHz in
the same slot. There is no hierarchy of hardened blocks, so flat timing is
the block's own timing.

![routed speed grade](runs/grade-125.png)

The picture is the speed grade of runs release-1.6b and release-1.7, which
drew it byte for byte alike (`make g125-image`): the
table banks in two columns on the flanks with their channels, the bitmaps at
the south of the centre, and the cell density (red is dense) under the north
edge, which carries the word streams and descriptors. The east edge has
`qm_clk` and the congestion bus, the south edge scan. The 115 MHz base is
runs/routed.png (`make routed-image`, runs release-1.6b and release-1.7).

## Release 1.7

Release 1.7 adds one test and changes no design file. `scan_out` is tied
low in the RTL until the chains are stitched in the layout, and a one-line
change of that tie passed every test in CI. The bench's `scan_tie` run reads
`scan_out` at every edge of both clocks, in operation, test mode and shift,
and `make scan-tie-fault`, in CI, shows it failing on `scan_out[0]` tied
high (doc/verification.rst, Runs). The run is an extra bench in
signoff/block.toml, which sign-off runs in its mutants and coverage checks
on the RTL, because the design's twelve runs are the most that sign-off
allows and its gate-level runs see the stitched chains. rtl/, constraints/,
flow/ and eco/ are release 1.6's; the Makefile and scripts/ gain the fault
run, which shares its bench build with `make fix-bench-fault`
(runs/release-1.7.rst).

Release 1.7 is commit 754d1f1. Its run, release-1.7, is `make signoff` of
4a5d3bb in a clean clone with an empty build folder; 754d1f1 differs from
4a5d3bb only in taking `make scan-tie-fault` out of own-checks, a comment
and the README.

| run | what ran | result |
|---|---|---|
| release-1.7 | `make signoff` of 4a5d3bb from a clean clone and an empty build folder | exit 2 in 2 h 06 min: SIGNOFF PASS for base (29 checks), eco (30), fix (30) and sorong_pcl_125 (29), with every figure and both pictures equal to release-1.6b's; `make g125-bench-115`, `make dropin`, `make dropin-fault` and every own check passed but `make scan-tie-fault` in the grade's own checks, which did not build on the grade's file list |
| release-1.7-own | `make own-checks` and `make g125-own-checks` of 754d1f1 on run release-1.7's databases | exit 0 for both: every own check of base and grade passed and each fault run failed as it must |

The commits after 754d1f1 change only README.md, runs/ and doc/.

## Release 1.6

Release 1.6 mends two faults that every revision's RTL carried: an illegal
Q.922 address that starts in byte lane 15 behind two other addresses lost
its lookup and left with another frame's result, and `qm_cong_ready` stayed
high after `qm_rst_n` fell until the next `qm_clk` edge, or at its power-up
value with `qm_clk` stopped (doc/design_review.rst findings 25 and 24). The
mends are in rtl/ (commit 1639a4a), the bench has cases that fail without
them, and every level was laid out again. The hand-off functional SDC now
has one writer, and the post-route clock trim splits a leaf whose wire
alone makes its edge, which closes the grade's clock pin slew at typical
(runs/release-1.6.rst).

Release 1.6 is commit 23b51b0: the RTL, bench and flow of bc23d12, with
four tools at once for each sign-off run of `make signoff`. Its run,
`scripts/release_run.sh release-1.6b` in a clean clone with an empty build
folder, and the runs before it:

| run | what ran | result |
|---|---|---|
| release-1.6b | `make signoff` of 23b51b0 from a clean clone and an empty build folder | exit 0 in 3 h 08 min: SIGNOFF PASS for base (29 checks), eco (30), fix (30) and sorong_pcl_125 (29); every own check with its fault run, `make g125-bench-115`, `make dropin` and `make dropin-fault` passed |
| release-1.6 | `make signoff` of bc23d12 from a clean clone and an empty build folder | exit 2: SIGNOFF PASS for base (29 checks), fix (30) and sorong_pcl_125 (29), every own check and `make dropin` passed; the ECO's sign-off (eight tools at once in each of the four sign-off runs) was stopped by the kernel for lack of memory |
| trial-1.6, t-clock | the base and grade flows of 1639a4a; the grade again from its routed database with the leaf split of c21b26a | flow figures only; the grade's clock pins 162.2 ps at typical before the split, 120.6 ps after |

Release 1.5 is commit 5951f8e (runs/release-1.5.rst; its grade was not
signed off). Release 1.4 is commit 5addb63 and rebuilds with `make signoff`
from a clean checkout of it (runs/release-1.4.rst). Release 1.3 is commit
8b0d221, release 1.2 commit 665e820 and release 1.1 commit dd8c86c; each
rebuilds the same way (runs/release-1.3.rst, runs/release-1.2.rst,
runs/release-1.1.rst). Release 1.0 is described in runs/release-1.0.rst.
eco/g125_reset.patch ran in the grade's build from commit 9454055 to
6d26d4d; its change is now in rtl/.

## Targets and results

The RTL of base and eco is that of commit 190373f (RTL freeze) with the
mends of commit 1639a4a. The fix's is that RTL with eco/fix_rtl.patch, and
the grade's that with eco/g125_rtl.patch as well, applied by make to
copies. Every figure comes from run release-1.7 (runs/release-1.7.rst),
whose figures equal run release-1.6b's to the last digit, and
runs/signoff.csv holds its recorded sign-off figures.

| target | specification | base | eco | fix | sorong_pcl_125 |
|---|---|---|---|---|---|
| clock | 115 MHz; grade 125 MHz | 8.695 ns | 8.695 ns | 8.695 ns | 8.0 ns |
| throughput, lookups, latency | 14.7 Gb/s (grade 15.97), 2 per cycle, 13 cycles fixed | 14.721 Gb/s, 2, 13 in every run | same RTL | patched bench, the same | 16.0 Gb/s, 2, 13 in every run |
| bench | every run passes | 12 of 12, and `scan_tie` (RTL) | same RTL | 12 of 12 (patched bench), and `scan_tie` | 12 of 12 at 8.0 ns (patched bench), and at 8.695 ns; `scan_tie` at 8.0 ns |
| mutants, coverage | 26 of 30 and 14 of 20, 90% | 30 of 30, 19 of 20, lines 100%, branches 99.56% | same RTL | 30 of 30, 19 of 20, lines 100%, branches 99.56% | 30 of 30, 19 of 20, lines 100%, branches 99.56% |
| setup, slow, both modes | 0 ns WNS | +0.120 ns | +0.157 ns | +0.157 ns | +0.087 ns |
| hold, slow and fast, both modes | 0 ns WNS (base 40 ps, others 60 ps uncertainty) | +0.012 ns | +0.016 ns | +0.016 ns | +0.019 ns |
| transition, capacitance, fanout, port buffers | 1.5 ns (others 1.0), SRAM inputs 0.595 ns at slow, 0.476 typical, 0.38 fast; Liberty, 8; every switching port | 0 over | 0 over | 0 over | 0 over |
| spare cells | 1 to 2% of the standard-cell area | 52 clusters, 8,255.5 um2, 1.17% | unchanged (`make spares-frozen`) | taken from the ECO's | 52 clusters, 8,255.5 um2, 1.13% |
| standard cells with spares | base: others at most 708,000 um2; grade: at most 742,686 um2 | 705,491 um2 | 711,123 um2 | no cell changed | 730,401 um2 |
| utilization with spares | 49 to 51% (make utilization) | 50.13% | frozen outline | frozen outline | 50.71% |
| outline, pins, SRAMs, grid | release 1.4's | 2,646.72 x 1,659.42 um; unchanged | frozen | frozen | the same (`make dropin`) |
| clock cells | at most 1,500 buffers, no delay cell, none under size 4, fanout 8 | 1,419 | same tree | same tree | 1,465 |
| clock pin slew | 150 ps at typical (sign-off) | 117.7 ps | 119.1 ps | 119.1 ps | 120.6 ps |
| core_clk register skew | 0.30 ns at slow and at fast | 0.203, 0.143 ns | same tree | same tree | 0.257, 0.195 ns |
| mean register insertion delay | 2.5 ns at slow | 2.098 ns | same tree | same tree | 2.053 ns |
| clock network power | base 16 mW, grade 17.4 mW | 14.09 mW | 14.11 mW | | 15.82 mW |
| power | base under 69 mW, grade under 75 mW | 65.19 mW | 65.31 mW | 65.34 mW | 72.12 mW |
| scan | 8 balanced chains, spare flops in them | 818 or 819 flops, shift simulated | shift simulated | shift simulated | 817 flops, shift simulated |
| ECO size | 4% of cells, hold buffers under 10% | | 1.91% (sign-off: 178 added, 358 resized, 166 moved); 570 cells, 1.55%, each counted once (own check); 16 hold buffers | | |
| fix | no cell added, removed, moved or resized | | | 0 of each; 103 nets rerouted by the fix (107 by sign-off's count) | |
| static IR drop | 3% per rail | 0.070% | 0.070% | 0.070% | 0.103% |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean |

## Status

Run release-1.7, one `make signoff` of commit 4a5d3bb from a clean clone
and an empty build folder, gave SIGNOFF PASS for `base` (29 checks), the
ECO revision `eco` (30), the fix revision `fix` (30), made from the ECO's
database, and the speed grade `sorong_pcl_125` (29), and exited 2: `make
scan-tie-fault`, then one of own-checks, did not build in the grade's own
checks. Every other own check passed and each fault run failed as it must;
`make g125-bench-115`, `make dropin` and `make dropin-fault` passed.
Release 1.7 (754d1f1) runs `make scan-tie-fault` in CI alone, and its own
checks of base and grade passed on the run's databases
(runs/release-1.7.rst). No whole `make signoff` of 754d1f1 exists.
signoff/pending is empty.

Closed in release 1.7:

- `scan_out` of the RTL is read by a test: the bench's `scan_tie` run
  (13,352 reads in 2,818 cycles at 8.695 ns) fails on any bit of the tie
  changed to 1, which `make scan-tie-fault` shows for bit 0.

Closed in release 1.6:

- An illegal Q.922 address from byte lane 15 behind two other addresses is
  a miss with the port's defaults, in every revision (finding 25).
- `qm_cong_ready` is 0 from the moment `qm_rst_n` falls, also with
  `qm_clk` stopped, in every revision (finding 24).
- The grade's clock pins are within 150 ps at typical (120.6 ps), so the
  grade is signed off at the release commit.
- Every level is signed off by one run of the release commit: the run of
  bc23d12 lost the ECO's sign-off to the kernel's out-of-memory killer with
  eight tools in each of four sign-off runs; with four tools each, run
  release-1.6b passed whole (runs/release-1.6.rst).

Open and weak points:

- `make signoff` needs nearly all of a 48 GB machine: in run release-1.6b
  the available memory fell to 1,000 MB (47,326 MB used of 48,327 MB,
  sampled by `free` every 15 to 60 s), and in run release-1.7 to 1,734 MB
  (every 30 s), while the four sign-off runs' DRC decks went side by side. `SIGNOFF_FLAGS` sets the tools that each sign-off run starts at
  once; no whole run with fewer than four exists.
- The hold margins are thin: +0.012 ns at fast in the base (40 ps
  uncertainty), +0.016 ns in the ECO and the fix and +0.019 ns in the
  grade (60 ps).
- The grade's RTL differs from the fix's by one patch. Every register
  takes the same value at every clock edge, which the patched bench shows
  at 8.695 ns and at 8.0 ns; no sequential equivalence proof between the
  two RTLs was run.
- The `scan_tie` run is an extra bench, which sign-off does not count at a
  release (`signoff run --release`, not used here), and sign-off's
  `[[fault]]` cannot hold its fault: a failing extra bench run is an error
  run of mutants and coverage, not an item that fails, so the fault run is
  the project's `make scan-tie-fault`. The fix and the grade run the base
  bench's `scan_tie` run (block.toml names tb/), not the fix's patched bench.
- The bench's power-up case with `qm_clk` held still fails on the RTL
  before the mend only from a start of all ones, which sign-off's
  gate-level runs use; the RTL runs start from zeros.
- The fix stage closes antennas by routing alone; its path for a violation
  is not exercised by any run. 46 of the ECO's first-round slow-edge nets
  still trace to the tree stage's area recovery (runs/eco.rst).

The project's own checks are `make scan-shift`, `make sram-pin-reset`,
`make reset-sim`, `make reset-sim-routed`, `make utilization`,
`make clock-report`, `make clock-cells`, `make clock-power`, for the
bench `make scan-tie-fault`, for the ECO
`make eco-frozen` and `make spares-frozen`, for the fix `make fix-bench-fault`
and the scan shift and routed reset simulation on its netlist, and for the
grade the same checks on its build (`make g125-own-checks`,
`make clock-power` on its table with its 17.4 mW limit) and
`make dropin`. Each check has a fault target that shows it failing.
`make area-breakdown`, `make eco-hold-report`, `make slow-edge-trace`,
`make fix-report` and `make sram-lead` are reports: they judge no figure,
and fail only when an input is missing or a row does not add up. The
four-state reset simulation runs on netlists, because Icarus cannot
elaborate the RTL (packed array parameters, loop-indexed writes to struct
fields). Block-level metal density is not judged, because fill belongs to
the chip.

RTL freeze is declared at commit 190373f (doc/plan.rst, RTL freeze). After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit. Commit 1639a4a changed rtl/ itself for two faults of
every revision (doc/design_review.rst findings 24 and 25), and every revision
was laid out again from it. The fix's change and the grade's timing change
stand as patches in eco/.

## Review of release 1.4

- a. Base setup margin. The two size-1 buffers on the worst path,
  `place11931` and `place11449`, were placed by global placement's
  timing-driven repair at size 2 and sized down to 1 by the area recovery
  of the tree stage. The post-route repair did not size them up because its
  margin did not hold: its first step, the electrical repair, put a size-4
  fanout buffer (`fanout18926`) behind `u_rewrite.s10_partial[5]`, whose nine
  loads were over the fanout limit of 8, and the resizer times the nets of a
  new buffer without wire (EST-0027). The setup repair then read +0.115 ns
  on the path into `u_rewrite.out_data[22]`, over its 0.1 ns margin, and left
  it; routed and extracted, it came out at +0.008 ns, 0.138 ns of it from
  the new buffer's wire. The base flow now extracts the repaired database
  and repairs setup once more by sizing alone (`make size`, 9_size), where
  every net carries its routed parasitics and a resized cell keeps them. On
  release 1.4's own post-route database this gave +0.122 ns at slow with the
  hold unchanged (+0.020 ns), and run release-1.5 reads +0.122 ns;
  `base`, `eco` and `fix` pass (runs/release-1.5.rst).
- b. Release run status. `scripts/release_run.sh release-1.5` started the
  run and wrote its commit, start, end and `make signoff`'s exit status to
  build/release-1.5.status (runs/release-1.5.rst quotes it).
- c. Records. doc/design_review.rst numbers each finding once: the release
  1.4 findings are 17 to 20 and this release's 21 to 23. The locked patched
  bench still prints its review line as "release 1.4 finding 15", which is
  finding 19 (doc/verification.rst says so). `FIX_BUILD` is defined with `?=`
  in each of scripts/fix_function.mk, scripts/fix_layout.mk and
  scripts/grade.mk, which use it.

## Using it

Tools: the `signoff` command (the project's sign-off, which this project
needs), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit under `$PDK_ROOT`, with the OpenROAD flow scripts' IHP
platform under `$FLOW_HOME` for its LEF, Liberty and stream script.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/sorong_pcl.toml --only
lock,design,bench,mutants,coverage`, the `scan_tie` run's fault run (`make
scan-tie-fault`), the flow through global placement with its
checks (`make ci-flow`), `signoff run --early` on the placed database, the
floorplan check with its fault run, the fix revision's patched bench,
coverage and mutants (`make ci-fix`), the patched bench's fault run against
the frozen RTL (`make fix-bench-fault`), and for the speed grade its lock,
design and bench checks with every bench run at 8.0 ns (`make ci-g125`) and
`signoff run --early` on its synthesized netlist (`make g125-early`). For
the grade, CI leaves out its flow after synthesis, its own checks, the
drop-in check, `make g125-bench-115` (its RTL under the bench at 8.695 ns)
and every check of its whole sign-off but lock, design, bench and the early
constraint checks, its mutants and coverage among them; `make signoff` runs
them.
It took 40 minutes (2,379 s) on a clean clone of commit f780a7b (the
release 1.7 records), with an empty HOME, alone on the machine.

| target | what it makes |
|---|---|
| `make place`, `cts`, `groute`, `droute`, `clock-balance`, `post`, `final` | the stages, each saving a database in build/flow |
| `make gds`, `make views` | build/flow/9_final.gds, and build/flow/views: GDS, LEF, Liberty at slow, typical and fast (one session a corner), netlist, SPEF of each corner, SDC of each mode |
| `make own-checks` | scan shift, SRAM pin reset, reset simulation, utilization, the clock report and the clock cells, each check with its fault run |
| `make scan-tie-fault` | the bench's `scan_tie` run on a copy of the base RTL with tb/faults/scan_out_tied_high.patch, which must fail (in CI, not in `make signoff`) |
| `make clock-power` | the clock network power from a finished sign-off run |
| `make area-breakdown` | a report: the routed base's standard-cell area by cause, spares in a row of their own, from its stage databases (build/flow/reports/area_breakdown.tsv) |
| `make eco`, `make eco-views` | the ECO revision in build/eco, from the routed base, and its views |
| `make eco-hold-report` | a report: each hold buffer and delay cell that the ECO added, its round, its endpoint and that endpoint's setup slack before and after |
| `make slow-edge-trace` | a report: the drivers of the ECO's first-round edges over 1.0 ns, by what the base's tree stage did to their size |
| `make spares-frozen`, `make spares-frozen-fault` | every spare cell of the ECO against the base's (master, place, status, the net on each pin); the fault run compares the fix, which rewires some |
| `make fix-sources`, `make fix-synth` | the patched RTL and bench in build/fix/src, and the fix's synthesis netlist by the same script |
| `make fix`, `make fix-views` | the fix revision in build/fix from the finished ECO database, metal only, and its views |
| `make fix-report`, `make fix-image` | the fix's record (build/fix/reports/fix_record.txt) and runs/fix.png |
| `make size` | the base's second post-route repair, by sizing on re-extracted parasitics (build/flow/9_size.odb) |
| `make sram-lead` | a report: each SRAM port's clock lead, its worst read path and the worst path into its inputs at slow, on the final parasitics (build/flow/reports/sram_lead.tsv) |
| `make g125-sources` | the speed grade's sources in build/g125/src: the fix's patched copies with eco/g125_rtl.patch |
| `make g125-STAGE` | any stage, view or check of the base flow for the speed grade, in build/g125 with its period, constraints and settings: `g125-place`, `g125-final`, `g125-gds`, `g125-views`, `g125-utilization`, `g125-clock-report` (with `CLOCK_SDC_PREFIX=g125_`), `g125-sram-lead` |
| `make g125-own-checks`, `make g125-bench-115` | the grade's own checks with their fault runs and its area breakdown; its RTL under the patched bench at 8.695 ns (the fix's clock) with sign-off's mutants and coverage |
| `make dropin`, `make dropin-fault` | the grade's final database against the base's: outline, core, pins, pin order, SRAM places and grid; the fault run moves a pin and an SRAM |
| `make g125-image` | runs/grade-125.png |
| `make signoff` | the three revisions and the speed grade from a clean checkout to GDS and views, their own checks, and the whole `signoff run` of each (`--record`), side by side, then the drop-in check |
| `scripts/release_run.sh NAME` | `make signoff` with its log in build/NAME.log and its commit, times and exit status in build/NAME.status |
| `make integration-tables` | the pin and SRAM tables of doc/integration.rst, from the final database |
| `make routed-image`, `make placed-image`, `make spares-image` | runs/routed.png, runs/placed.png and runs/spares.png |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and reference model; tb/faults holds the RTL fault of `make scan-tie-fault` |
| constraints/ | SDC for `func` and `shift`, the ECO's and the speed grade's |
| eco/ | the fix revision's patches of the RTL and bench, the speed grade's RTL patch, and their design files; eco/g125_reset.patch is not used by the build (below) |
| flow/ | one script per stage, the spares, the ECO, the fix, CI checks |
| scripts/ | floorplan check, the project's own sign-off scripts, the integration tables and the IR feed points |
| signoff/ | sign-off configurations (sorong_pcl with variants base, eco and fix; sorong_pcl_125), what they share (block.toml), locked limits, pending list |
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
  tables reach instead (signoff/block.toml).
- The clock tree copies clock gates into local parts, so 92 gates of the RTL
  become 224 cells in the layout; the copies share their gate's enable and
  test enable, and sign-off's equivalence check proves the result.
- The speed grade's RTL carries one patch that the 115 MHz revisions do
  not: eco/g125_rtl.patch registers the header error events ahead of their
  count and port select. Every register takes the same value at every clock
  edge as in the fix's RTL, which the patched bench shows at 8.695 ns and at
  8.0 ns; no formal sequential equivalence between the two RTLs was run.
- eco/g125_reset.patch stays in the tree but is not applied: its change
  (`qm_cong_ready` cleared as the qm reset asserts) is in rtl/ since commit
  1639a4a. It ran in the grade's build up to commit 6d26d4d.
- repair_design stops (RSZ-3006), and repair_timing -hold stops (RSZ-3009
  after RSZ-3015), when it would buffer a group of loads that holds a
  do-not-touch spare flop's pin; the flow then repairs again with the spare
  flops free and holds them again, and stops if a freed spare flop was
  resized or moved. The grade's trials hit the first on the scan enable
  net, and run release-1.5c's grade the second at global route on the scan
  data net into `spare_18_flop/SCD`; the base's runs hit neither.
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
