# Base stepping: the frozen flow's own databases and constraints
design = "design.json"
[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2: block power on the workload, after the clock tree was rebuilt
[[goal]]
figure = "power_mw"
max = 69
