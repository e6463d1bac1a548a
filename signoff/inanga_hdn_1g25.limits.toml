# Inanga-HDN, 1.25 GHz speed grade: the specification's limits.
# The same block as the 1.0625 GHz grade, function, outline and pins included, closed at a faster clock.
# One flat level on ASAP7. Clock "core" on port clk, modes "func" and "shift".

kind = "block"
kit = "asap7"

# Planned size: about 50,000 standard cells. This is a ceiling at twice that.
cells = 100000

[limits]
# Static drop on each rail, with every SRAM at its power of this grade
ir_drop_pct = 3

[routing]
# Signals on M1 to M7; M8 and M9 carry the power grid
top_layer = "M7"

[power]
# 3 mW per SRAM at 1.0625 GHz, scaled with the clock to 1.25 GHz
macro_mw.fakeram7_2048x39 = 3.53

# Functional clock: 1.25 GHz
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.028]

# Scan shift clock: 100 MHz on the same port, as in the 1.0625 GHz grade
[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Raw histogram stream from the stacked-die receiver, west edge: the same wire, so the same delay
[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 0.470]

# Prior-frame stream from the frame store, west edge
[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# Filtered stream to the depth post-processor, east edge
[[timing.port]]
name = "filt_*"
modes = ["func"]
output_ns = [0.0, 0.380]

# Every port in every mode: a mid-size driver and the neighbor's load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput: one histogram per 33 cycles, 37.9 M histograms/s at 1.25 GHz
[[goal]]
figure = "bench_histogram_interval_cycles"
max = 33.0

# Latency from the window's last header to the first filtered word
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline of the 1.0625 GHz grade, so that this grade drops into the same place:
# 343.44 x 228.96 um, 1.5 to 1
[[goal]]
figure = "die_area_um2"
min = 78633.9
max = 78634.1
