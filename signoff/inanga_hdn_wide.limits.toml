# Inanga-HDN, wide-memory derivative: the specification's limits.
# The function, clock and budgets of the compact derivative, with the line buffer in eight 256x256 SRAMs.
# One flat level on ASAP7. Clock "core" on port clk, modes "func" and "shift".
# The outline was added at the derivative's RTL freeze.

kind = "block"
kit = "asap7"

# Planned size: about 50,000 standard cells. This is a ceiling at twice that.
cells = 100000

[limits]
# Static drop on each rail, with every SRAM taken at 3 mW
ir_drop_pct = 3

[routing]
# Signals on M1 to M7; M8 and M9 carry the power grid
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0

# Functional clock: 1.0625 GHz
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# Scan shift clock: 100 MHz on the same port
[[timing.clock]]
name = "core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Raw histogram stream from the stacked-die receiver, west edge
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

# Sustained throughput: one histogram per 33 cycles
[[goal]]
figure = "bench_histogram_interval_cycles"
max = 33.0

# Latency from the window's last header to the first filtered word
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline of the wide-memory derivative, fixed at its RTL freeze: 42 grid steps, 272.16 x 181.44 um
# (49,380.71 um2), 1.5 to 1, long side west to east; the core, 267.84 x 177.12 um, starts 58.91% full
[[goal]]
figure = "die_area_um2"
min = 49380.2
max = 49381.2
