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

The picture is the base of run release-1.3 (`make routed-image`): the table banks in two
columns on the flanks with their channels, the bitmaps at the south of the
centre, and the cell density (red is dense) under the north edge, which
carries the word streams and descriptors. The east edge has `qm_clk` and the
congestion bus, the south edge scan.

## Release 1.3

Release 1.3 is commit 8b0d221, and its figures come from run release-1.3: a
`make signoff` in a clean clone of that commit with an empty build folder,
started at 01:12 on 2026-12-24, with nothing pulled in
(runs/release-1.3.rst). The commits after it change only README.md, runs/ and
doc/ (records, documents and the regenerated integration tables); no flow
script, constraint, check or sign-off file. It takes out cell area that timing
does not need and sets the outline at 50% from what remains
(runs/area.rst, doc/plan.rst "Outline of release 1.3").

| revision | `make signoff` verdict |
|---|---|
| base | SIGNOFF PASS, 29 checks passed |
| eco | SIGNOFF PASS, 30 checks passed |

`make signoff` exited 0 at 03:15: every sign-off check and every own check passed, and signoff/pending is empty. The release meets every target but one: its routed standard-cell area is 701,389 um2, 0.2% over the 700,000 um2 target of release 1.3 (runs/area.rst). Three earlier clean runs of the release 1.3 flow stopped on faults that the following commits mend (runs/release-1.3.rst).

Release 1.2 is commit 665e820 and release 1.1 is commit dd8c86c. Each
rebuilds with `make signoff` from a clean checkout of its commit
(runs/release-1.2.rst, runs/release-1.1.rst), and each was signed off against
the outline limits of its time (a die of 4.44 to 4.62 mm2), which the
specification has since replaced with 4.25 to 4.50 mm2. Release 1.0 is
described in runs/release-1.0.rst.

## Targets and results

The RTL is that of commit 190373f (RTL freeze). The figures of both revisions
come from run release-1.3 (runs/release-1.3.rst). runs/signoff.csv holds the
recorded sign-off figures of the base and the ECO.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| throughput | 14.7 Gb/s | 14.721 Gb/s | same RTL | bench `test=workload` |
| lookups per cycle | 2 | 2 | same RTL | bench `test=workload` |
| latency | 13 cycles, fixed | 13 in every run | same RTL | all 12 bench runs |
| setup, slow, both modes | 0 ns WNS | +0.072 ns | +0.238 ns | release-1.3 |
| hold, slow and fast, both modes | 0 ns WNS (40 ps, ECO 60 ps uncertainty) | +0.012 ns | +0.012 ns | release-1.3 |
| transition, capacitance, fanout, port buffers | 1.5 ns (ECO 1.0), SRAM inputs 0.595 ns; Liberty, 8; every switching port | 0 pins over, 0 over, 0 over, 0 ports without | 0 pins over, 0 over, 0 over, 0 ports without | release-1.3 |
| clock cells | at most 1,500 buffers on the clock nets, no delay cell, none under size 4, fanout 8 | 1,396 (185 size 16, 526 size 8, 685 size 4; make clock-cells), no delay cell, fanout 8 at most | same tree | release-1.3 |
| core_clk register skew | 0.30 ns at slow and at fast (make clock-report) | 0.297 ns slow, 0.182 ns fast | 0.294 ns slow, 0.185 ns fast | release-1.3 |
| mean register insertion delay | 2.5 ns at slow | 2.099 ns | 2.092 ns | release-1.3 |
| clock network power | 16 mW on the workload (make clock-power) | 14.36 mW | 14.36 mW (recorded) | release-1.3 |
| power | 69 mW on the workload (sign-off goal) | 65.49 mW | 65.59 mW (recorded) | release-1.3 |
| outline | 4.25 to 4.50 mm2, 1.57 to 1.63 | 2,646.72 x 1,659.42 um, 4.392 mm2, 1.595 | frozen | release-1.3, doc/plan.rst |
| utilization | 50% (49 to 51%, make utilization) | 50.03% | frozen outline | release-1.3 |
| standard-cell area | at most 700,000 um2 (release 1.3) | 701,389 um2, missed by 0.2% | | release-1.3, runs/area.rst |
| ECO size | 4% of cells, hold buffers under 10% of cell area | | 1.84% of cells touched, 5 hold buffers (0.01% of cell area) | release-1.3, runs/eco.rst |
| size | about 30,000 cells (limit 60,000 at synthesis) | 27,068 cells at synthesis | | release-1.3 |
| scan | 8 balanced chains | 8 chains of 819 flops, shift simulated | shift simulated | release-1.3 |
| static IR drop | 3% per rail | 0.048% (0.578 mV) worst, strap feed | 0.048% (0.579 mV) | release-1.3 |
| DRC, LVS, antennas, routing | clean | 0 (862 deck rules), clean, 0, 0 | 0, clean, 0, 0 | release-1.3 |
| mutants, coverage | 85% caught, 90% | passed (sign-off mutants and coverage) | same RTL | release-1.3 |

Against release 1.2 the routed cells went from 718,372 to 701,389 um2 and
the die from 4.532 to 4.392 mm2 (runs/area.rst has the before-and-after
table and the area by cause).

## Status

The base of release-1.3 passed the whole sign-off in both modes at the slow,
typical and fast corners: SIGNOFF PASS. It meets the clock targets of
release 1.2 again: 1,396 buffers on the clock nets, with no delay cell, none
under size 4 and no net over fanout 8, a `core_clk` register skew of 0.297 ns
at slow and 0.182 ns at fast, a mean insertion delay of 2.099 ns at slow,
14.36 mW in the clock network and 65.49 mW for the block, against 69 mW. Its
own checks passed, each fault run failing as it must, and its utilization is
50.03%. Its standard-cell area, 701,389 um2, misses the release's 700,000 um2
target by 0.2% (runs/area.rst).

The ECO revision, made by `make eco` from that base, passed the whole
sign-off at the production stepping's limits (60 ps hold uncertainty, 1.0 ns
transition): SIGNOFF PASS, with its logic, clock tree, pins, pin order,
outline and TopMetal1 grid unchanged (sign-off's touched figure 2.24%). It
touched 1.84% of the cells and added 5 hold buffers (0.01% of the cell area),
none with negative setup slack; `make eco-hold-report` ran to its end and
agrees with the frozen check's count (runs/eco.rst).

The project's own checks are `make scan-shift`, `make sram-pin-reset`,
`make reset-sim`, `make reset-sim-routed`, `make utilization`,
`make clock-report`, `make clock-cells`, `make clock-power` and, for the ECO,
`make eco-frozen`. Each check has a fault target that shows it failing.
`make area-breakdown` and `make eco-hold-report` are reports: they judge no
figure, and fail only when an input is missing or a row does not add up.
`clock-report` judges the `core_clk` register skew at slow and fast and the
mean insertion delay at slow. `clock-cells` traces the clock network from the
two clock ports and counts its buffers, inverters and delay cells by master,
with the fanout of every clock net. `clock-power` sums sign-off's
per-instance power over those cells and the clock gates, so it runs after
`signoff run`. The four-state reset simulation runs on netlists, because
Icarus cannot elaborate the RTL (packed array parameters, loop-indexed writes
to struct fields): `reset-sim` on the synthesized one and `reset-sim-routed`
on the one written from the routed database, with scan off. It drives a word
with two frame starts, so that lookup lane 1 reads its banks too, and it
fails unless every table read register has left X. Both use the kit's cell
models with 100 ps added to every flop and latch output, because with no
delay at all a flop behind the clock tree can take the value its neighbour
launched on the same edge. In the routed netlist `scan_out` shows the chain
ends, some of which are SRAM read registers without reset, so there it is
reported and not judged. Block-level metal density is not judged, because
fill belongs to the chip.

RTL freeze is declared at commit 190373f (doc/plan.rst, RTL freeze). After
freeze an RTL change needs a reason from a report, a review or a failing test,
written in its commit.

## Review of release 1.2

- a. `make eco-hold-report` stopped in the release-1.2 run on an antenna
  diode's unconstrained pin (fixed in efb6552). In run release-1.3 it ran to its end: 5 hold buffers, 4 in round 1 and 1 in round 2, none with negative setup slack (runs/eco.rst). It judges
  nothing, so it is a report, not a check, and has no fault target.
- b. The frozen check counted 15 ECO hold buffers of release 1.2 against the
  report's 11. The ECO of release 1.2, run again on the rebuilt base, traces
  all 15: 10 hold buffers of round 1 and 1 of round 2 (the resizer's 11), and
  4 delay cells (`sg13g2_dlygate4sd3_1`) that round 1's electrical repair
  inserted as fanout buffers on enable nets into four clock gates, because
  sizes 1 and 2 of the buffer are dont_use in the ECO's repairs
  (runs/eco.rst, "The four, traced"). The report now counts as the frozen
  check does, every new `hold*` cell and every new delay cell, with the
  round that added it; in release 1.3 the two agree (5 and 5).
- c. The shift constraints remove the hold check from the bitmap-ready flag
  into its synchronizer. They now state the capture protocol that makes this
  true, in constraints/shift.sdc and in doc/integration.rst ("Scan and
  test"): the tester pulses `core_clk` and `qm_clk` in separate capture
  cycles, never both in one, and the ATPG run keeps them in separate capture
  groups. A capture cycle that pulsed both would race there, and the block
  does not time it.
- d. The utilization row of signoff/pending said that chip integration had
  placed the pins and SRAMs; nothing in the project showed that. The row is
  gone with the new outline, signoff/pending is empty, and
  doc/integration.rst says what moved ("Release 1.3 outline").
- e. The release-1.2 README said that the commits after 665e820 carry records
  and documents only, but efb6552 changed flow/eco_hold_report.tcl. Exactly:
  efb6552 changed flow/eco_hold_report.tcl (the report's per-kind summary
  skips antenna diodes and unconstrained endpoints), and 482cd20 changed
  README.md, doc/, runs/ and signoff/pending (the utilization row's figure).
  For release 1.3, see above.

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
| `make area-breakdown` | a report: the routed base's standard-cell area by cause, from its stage databases (build/flow/reports/area_breakdown.tsv) |
| `make eco-hold-report` | a report: each hold buffer and delay cell that the ECO added, its round, its endpoint and that endpoint's setup slack before and after |
| `make eco`, `make eco-views` | the ECO revision in build/eco, from the routed base, and its views |
| `make signoff` | both revisions from a clean checkout to GDS and views, their own checks, and the whole `signoff run` of each (`--record`), the base's sign-off beside the ECO |
| `make integration-tables` | the pin and SRAM tables of doc/integration.rst, from the final database |
| `make routed-image`, `make placed-image` | runs/routed.png and runs/placed.png |

On 15 cores, `make signoff` took 2 hours 3 minutes on run release-1.3 (01:12 to
03:15), with other runs beside it for part of its first hour.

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
  become 224 cells in the layout; the copies share their gate's enable and
  test enable, and sign-off's equivalence check proves the result.
- The `core_clk` register skew at slow is 0.297 ns against the 0.30 ns limit
  (release 1.2: 0.248 ns); the tree built on the new floorplan left 3 ps of
  margin, and the routed trim did not take it further.
- The standard-cell area is 701,389 um2, 0.2% over release 1.3's target of
  700,000 um2, after three attempts (runs/area.rst).
- The area recovery after the tree (`repair_timing -recover_power`) takes no
  setup margin of its own; the setup repair after it restores the stage's
  0.1 ns margin, as it would after any sizing.
- The base keeps 10 ps of hold margin in its post-route repair, so the ECO's 20 ps of extra hold uncertainty needs hold buffers: 5 in release 1.3 (runs/eco.rst), none of them with less than 6.6 ns of setup.
- The IR drop is fed at assumed TopMetal2 strap crossings (doc/integration.rst);
  the chip's real straps are not known to this block.
- SRAM timing rests on the kit's Liberty views of the macros; no figure rests
  on a typical-only model, because the kit gives slow, typical and fast views.
