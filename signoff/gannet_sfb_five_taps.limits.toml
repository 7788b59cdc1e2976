# Gannet-SFB at five taps, 156.25 MHz grade, 32-dwell hop plan (nine SRAMs, its own outline): the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 80000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Clock drivers: the chip's sample-clock spine and the ring's clock buffer
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Switch stream, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# DAC stream, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Dwell strobe from the payload timing unit
[[timing.port]]
name = ["dwell_strobe"]
modes = ["func", "shift"]
input_ns = [0.0, 3.6]

# Control ring, on ring_clk
[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan chains in shift mode, a quarter of the shift period each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port: a neighbouring block's mid-size buffer and its wire
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput and latency, from the sustained workload and every bench run
[[goal]]
figure = "bench_output_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 220

# Power at full load: the workload run from its first output sample to its last, when the stream is sustained,
# in functional mode at the typical corner. The static drop is judged at this power.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = "first_delivery_ns"
to_ns = "last_delivery_ns"
