# Fix revision: the production stepping's metal-only successor, with the
# link-management rule of the patched RTL
design = "eco/fix_design.json"

[files]
synth = "build/fix/synth/1_synth.v"
odb = "build/fix/9_final.odb"
gds = "build/fix/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

# The production stepping's 60 ps of hold uncertainty on both clocks
[[timing.clock]]
name = "core_clk"
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = "qm_clk"
uncertainty_ns = [0.06, 0.26]

[frozen]
start = "build/eco/9_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only revision of the finished eco database: only spare cells and the nets that they join change connections, on Metal1 to Metal5 and their vias, and every cell, filler cell, clock tree cell, pin and the grid stay as they are"

# Signals stop at Metal5, so TopMetal1 and TopVia1 hold only the grid
layers = ["TopMetal1", "TopVia1"]

# No cell is added, removed, moved or resized, filler cells included.
# Sign-off leaves antenna diodes out of cells_added, so base_layers is what
# holds a new diode out.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
