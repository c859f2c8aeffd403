# ECO stepping: the routed base database, repaired by a scripted ECO stage
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/9_eco.odb"
gds = "build/eco/9_eco.gds"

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
keep = ["logic", "pins", "outline"]
reason = "the ECO only resizes and buffers the routed base; function, pins and outline stay as signed off"
