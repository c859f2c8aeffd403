# Sorong-PCL 125 MHz speed grade sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

# A new tapeout takes the production margins: 1.0 ns transition, 60 ps hold uncertainty
[timing]
max_slew_ns = 1.0
max_delay_ns = 8.0

# uncertainty in every mode, hold then setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.26]

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0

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

# one 128-bit word per cycle at 125 MHz is 16.0 Gb/s; the bound leaves the
# bench's first and last cycles, as 14.7 Gb/s does at 115 MHz
[[goal]]
figure = "bench_gbps"
min = 15.97

# two lookups in one cycle
[[goal]]
figure = "bench_peak_lookups"
min = 2

# fixed input-to-output latency, in cycles of core_clk
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# The outline of releases 1.3 and 1.4, 2,646.72 x 1,659.42 um, exactly, so
# that the grade takes the same place in the chip. Utilization (49% to 51%)
# is judged by the project's own check.
[[goal]]
figure = "die_width_um"
min = 2646.71
max = 2646.73

[[goal]]
figure = "die_height_um"
min = 1659.41
max = 1659.43
