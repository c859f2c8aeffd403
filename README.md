# Sorong-PCL

Sorong-PCL is the frame-relay and Cisco-HDLC classifier of a four-port OC-48
SONET line chip. It sits between the HDLC deframers and the ingress buffer
manager, looks up every frame's circuit in a 2,048-entry table (two copies, eight
512 x 64 SRAMs), marks FECN and BECN from a 4,096-queue congestion bitmap (four
256 x 16 two-port SRAMs), corrects the FCS of marked frames without buffering
them, and answers in-band host commands. It is one flat level, `sorong_pcl`, in
IHP SG13G2 at 115 MHz, with a fixed latency of 13 cycles.

![placed layout](runs/placed.png)

The picture is the detailed placement of run flow-placed (macros and pins; the
north edge carries the word streams and descriptors, the east edge `qm_clk` and
the congestion bus, the south edge scan).

## Targets and results

Figures come from commit "Testbench, reference model, constraints and the flow
through placement" and "Shared tie cells and supply connections in the placement flow", and the runs named.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 14.7 Gb/s | 14.721 Gb/s | bench `test=workload` |
| lookups per cycle | 2 | 2 | bench `test=workload` |
| latency | 13 cycles, fixed | 13 in every run | all 12 bench runs |
| core_clk setup, slow, func | 0 ns WNS after routing | -0.332 ns WNS, -4.28 ns TNS (placed, ideal clocks) | runs/flow-placed.rst |
| size | about 30,000 cells | 24,223 logic cells, 26,583 in all | runs/size.rst |
| utilization | 50% | 48.3% placed | runs/flow-placed.rst |
| scan | 8 balanced chains | 8 chains of 810 or 811 flops, 6 lockup latches | runs/flow-scan-chains.rst |
| hold, IR drop, DRC, LVS, transition | as specified | not measured yet | no routed database |

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the full RTL, the self-checking bench with its
reference model (all 12 runs pass), the constraints for `func` and `shift`, and
the flow through detailed placement with scan chains.

Open: placed WNS is -0.33 ns, within 5% of the period; the worst paths run from
the stage 1 port register through the header context select into the stage 2
key. The clock tree, routing, finishing, the hand-off views, coverage, mutants
and the whole sign-off run are not built yet. The design is not signed off.
signoff/pending lists each open check with its figure or reason.

## Using it

Tools: the `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with the
OpenROAD flow scripts' IHP platform under `$FLOW_HOME` for its LEF and Liberty
files.

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/sorong_pcl.toml --only lock,design,bench`, the flow
through global placement with its checks (`make ci-flow`), `signoff run --early`
on the placed database, and the floorplan check (`make check-floorplan`).

Other targets: `make place` (synthesis to detailed placement, each stage saving
a database in build/flow), `make check-floorplan-fault` (shows that the
floorplan check fails on a swapped pin).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | bench and reference model |
| constraints/ | SDC for `func` and `shift` |
| flow/, scripts/ | one script per stage, CI checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, review table, verification plan |
| runs/ | run table and records |

## Limitations

- A split Q.922 address is marked only when the port's next word comes within
  3 cycles; later frames leave unmarked and are counted.
- A read and a write of one bitmap row in the same cycles give an undefined mark
  for that frame; the FCS follows the mark written. The macro's datasheet gives
  no rule, so this stays an integration risk.
- The table SRAM's Liberty view gives its outputs a capacitance limit of
  6.4e-14 pF, which no load meets; those pins are held to the SDC's limits
  instead (signoff/sorong_pcl.toml).
