# Sorong-PCL 125 MHz speed grade: the fix revision's function, closed at 8.0 ns
# in the same outline, pins, SRAM places and grid as release 1.4
include = ["signoff/sorong_pcl_125.limits.toml", "signoff/block.toml"]
name = "sorong_pcl_125"
design = "eco/g125_design.json"

# Twelve SRAMs on a 4.4 mm2 die: the decks and the gate-level runs take longer
patience = 3

[files]
synth = "build/g125/1_synth.v"
odb = "build/g125/9_final.odb"
gds = "build/g125/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g125_shift.sdc"]

# Release 1.2's block power target scaled by 125/115 (doc/plan.rst)
[[goal]]
figure = "power_mw"
max = 75
