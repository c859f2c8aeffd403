# ECO stepping: the routed base database, repaired by a scripted ECO stage
design = "design.json"
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/9_final.odb"
gds = "build/eco/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

# The ECO keeps 60 ps of hold uncertainty on both clocks in every mode
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = "qm_clk"
uncertainty_ns = [0.06, 0.26]

[frozen]
start = "build/flow/9_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the ECO only buffers, resizes and moves cells of the routed base; function, clock tree, pins and outline stay as signed off"

# Sign-off compares every wire, via and fill shape on a named layer, signal or
# supply. Only the grid uses TopMetal1 and TopVia1, because signals stop at
# Metal5, so these two are named. The Metal1 rails and Metal5 stripes share
# their layers with signal wires that the ECO reroutes, and the SRAMs could only
# be frozen here with every other cell, so scripts/check_frozen.tcl compares
# both.
layers = ["TopMetal1", "TopVia1"]

# ECO size: at most 4% of the base's standard cells touched. placed_cells is
# the ECO's own count, so the base's is taken back from it. A cell that is
# resized and moved counts twice, which errs on the safe side. Sign-off leaves
# new antenna diodes out of cells_added but counts them in placed_cells, so the
# base figure comes out high by the ECO's new diodes (40 in the first ECO).
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

# Hold buffers under 10% of cell area: sign-off has no figure for it, so
# scripts/check_frozen.tcl measures it
