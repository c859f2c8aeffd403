# Sorong-PCL sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[timing]
max_slew_ns = 1.5
max_delay_ns = 8.0

# uncertainty in every mode, hold then setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.26]

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695

[[timing.clock]]
name = "qm_clk"
modes = ["func"]
period_ns = 10.0

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# congestion update bus, against qm_clk
[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 15

# deframer inputs, buffer manager outputs and descriptors
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 15

# tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_2"
load_ff = 15

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one 128-bit word per cycle at 115 MHz
[[goal]]
figure = "bench_gbps"
min = 14.7

# two lookups in one cycle
[[goal]]
figure = "bench_peak_lookups"
min = 2

# fixed input-to-output latency
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline of release 1.3. The routed cells of release 1.2 (718,372 um2) and
# the SRAMs (1,430,901 um2) at 50% utilization give a die of about 4.43 mm2.
# The bounds leave room for the cell area that area recovery takes out, down
# to about 680,000 um2. Utilization itself (49% to 51%) is judged on the
# routed block by the project's own check.
[[goal]]
figure = "die_area_um2"
min = 4.25e6
max = 4.50e6

# rectangle, 1.6 wide to 1 deep
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.57
max = 1.63
