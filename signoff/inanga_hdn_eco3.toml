# Sign-off configuration of ECO 3 (release 1.3): a missing second peak is sent as bin 127, made in metal only
# with the spare cells of release 1.2 on its routed database. The design is the ECO 3 patched design, whose
# synthesized netlist is the reference, and the specification's limits stand in the same included file as
# for the earlier releases.
include = "signoff/inanga_hdn.limits.toml"
design = "eco3/design.json"

[files]
synth = "build/eco3/flow/synth/inanga_hdn.v"
def = "build/eco3/flow/final/inanga_hdn.def"
gds = "build/eco3/flow/final/inanga_hdn.gds"

# A metal-only change: the cells of 1.2, fill and idle spares included, keep their masters and places, and
# the ports, pins, outline and clock tree stay. The fix's gates are spares of 1.2 whose inputs leave their tie
# nets; no flip-flop is used, so no sink joins the clock tree.
[frozen]
start = "build/eco2/flow/final/inanga_hdn.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The fix's wires run on M1 to M7 like every signal; V7 and above carry only the power grid
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO 3 rewires spare cells of the released 1.2 database in metal only"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO's own targets, derived in the specification (ECO 3, goals): no cell is added, removed, moved or
# resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The fix's 18 new nets, the 19 nets whose driving flops gain a spare input, the 7 nets whose register pin
# moves to a new net, the 4 tie nets that lose spare inputs, and the 67 other 1.2 nets that have a wire on M1
# to M3 within 0.1 um of a used spare or a rewired register, which the router may move to reach the pins
# (counted by the spare check on 1.3)
[[goal]]
figure = "nets_rerouted"
max = 115

# Port budgets that the specification leaves to the implementation: the scan ports in both modes, and the
# streams in shift mode, which keep their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "raw_*"
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "prior_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "filt_*"
modes = ["shift"]
output_ns = [0.0, 0.38]

[[macro]]
name = "fakeram7_2048x39"

# Scan flops replace the plain ones after the floorplan, and the chains are stitched by location later
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL reads no scan_in and ties scan_out low"

# rst_n is asynchronous at the pin and passes the two-flop synchronizer in u_reset_sync
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to core; two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "outside pin in shift mode; the synchronizer's first stage stays off the scan chains"

# Activity from the sustained run. The chip feeds each supply through bumps on a 45 um grid, VDD and VSS
# offset by half a pitch in both directions. A bump's 16 um pad lands on the one or two M9 straps of its net
# below it (VDD straps at x = 9.16 + 10 k um, VSS at 4.16 + 10 k um), so each bump is a source point on each
# of those straps. The SRAMs' 3 mW each comes from the limits.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 19.16, 22.5], ["M9", 29.16, 22.5], ["M9", 69.16, 22.5], ["M9", 109.16, 22.5],
    ["M9", 119.16, 22.5], ["M9", 159.16, 22.5], ["M9", 199.16, 22.5], ["M9", 209.16, 22.5],
    ["M9", 249.16, 22.5], ["M9", 289.16, 22.5], ["M9", 299.16, 22.5], ["M9", 19.16, 67.5],
    ["M9", 29.16, 67.5], ["M9", 69.16, 67.5], ["M9", 109.16, 67.5], ["M9", 119.16, 67.5],
    ["M9", 159.16, 67.5], ["M9", 199.16, 67.5], ["M9", 209.16, 67.5], ["M9", 249.16, 67.5],
    ["M9", 289.16, 67.5], ["M9", 299.16, 67.5], ["M9", 19.16, 112.5], ["M9", 29.16, 112.5],
    ["M9", 69.16, 112.5], ["M9", 109.16, 112.5], ["M9", 119.16, 112.5], ["M9", 159.16, 112.5],
    ["M9", 199.16, 112.5], ["M9", 209.16, 112.5], ["M9", 249.16, 112.5], ["M9", 289.16, 112.5],
    ["M9", 299.16, 112.5], ["M9", 19.16, 157.5], ["M9", 29.16, 157.5], ["M9", 69.16, 157.5],
    ["M9", 109.16, 157.5], ["M9", 119.16, 157.5], ["M9", 159.16, 157.5], ["M9", 199.16, 157.5],
    ["M9", 209.16, 157.5], ["M9", 249.16, 157.5], ["M9", 289.16, 157.5], ["M9", 299.16, 157.5],
    ["M9", 19.16, 202.5], ["M9", 29.16, 202.5], ["M9", 69.16, 202.5], ["M9", 109.16, 202.5],
    ["M9", 119.16, 202.5], ["M9", 159.16, 202.5], ["M9", 199.16, 202.5], ["M9", 209.16, 202.5],
    ["M9", 249.16, 202.5], ["M9", 289.16, 202.5], ["M9", 299.16, 202.5],
]
sources.VSS = [
    ["M9", 44.16, 45.0], ["M9", 84.16, 45.0], ["M9", 94.16, 45.0], ["M9", 134.16, 45.0],
    ["M9", 174.16, 45.0], ["M9", 184.16, 45.0], ["M9", 224.16, 45.0], ["M9", 264.16, 45.0],
    ["M9", 274.16, 45.0], ["M9", 314.16, 45.0], ["M9", 44.16, 90.0], ["M9", 84.16, 90.0],
    ["M9", 94.16, 90.0], ["M9", 134.16, 90.0], ["M9", 174.16, 90.0], ["M9", 184.16, 90.0],
    ["M9", 224.16, 90.0], ["M9", 264.16, 90.0], ["M9", 274.16, 90.0], ["M9", 314.16, 90.0],
    ["M9", 44.16, 135.0], ["M9", 84.16, 135.0], ["M9", 94.16, 135.0], ["M9", 134.16, 135.0],
    ["M9", 174.16, 135.0], ["M9", 184.16, 135.0], ["M9", 224.16, 135.0], ["M9", 264.16, 135.0],
    ["M9", 274.16, 135.0], ["M9", 314.16, 135.0], ["M9", 44.16, 180.0], ["M9", 84.16, 180.0],
    ["M9", 94.16, 180.0], ["M9", 134.16, 180.0], ["M9", 174.16, 180.0], ["M9", 184.16, 180.0],
    ["M9", 224.16, 180.0], ["M9", 264.16, 180.0], ["M9", 274.16, 180.0], ["M9", 314.16, 180.0],
]

# Design review fixes taken out one at a time; the run named must fail on each. Each patch is taken out of the
# 1.0 RTL, and the patched copy is made again from it.
[[fault]]
build = "make eco3-src"
patch = "tests/faults/lane_weights_early.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/row_slots_frame_reset.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/width_change_taken.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/window_bank_current.patch"
fails = "bench:run/test=banks"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/config_gate_no_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/error_keeps_running.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/prior_seven_stages.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/no_frame_tag.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/line_mark_ignored.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/pending_stays_valid.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make eco3-src"
patch = "tests/faults/prior_break_ignored.patch"
fails = "bench:run/test=malformed"

# Configuration echo against a cut window (interface, Errors)
[[fault]]
build = "make eco3-src"
patch = "tests/faults/echo_keeps_window.patch"
fails = "bench:run/test=malformed"

# Design review 5 in the four-state run
[[fault]]
name = "config_gate_no_reset_fourstate"
build = "make eco3-src"
patch = "tests/faults/config_gate_no_reset.patch"
command = "make eco3-fourstate"
says = "FOURSTATE FAIL"

# ECO 1 rules taken out of the ECO 3 copy, one at a time. A fault's patch is applied before its build, so
# the build makes the copy again and plants the patch in the new copy. The peak stage's two faults have ECO 3
# versions, because ECO 3 changed a line of their context.
[[fault]]
build = "make eco3-src && patch -d build/eco3/src -p4 --batch < tests/faults/eco1_minimum_current_bank.patch"
patch = "tests/faults/eco1_minimum_current_bank.patch"
fails = "bench:run/test=minimum"

[[fault]]
build = "make eco3-src && patch -d build/eco3/src -p4 --batch < tests/faults/eco3_minimum_equal_no_return.patch"
patch = "tests/faults/eco3_minimum_equal_no_return.patch"
fails = "bench:run/test=minimum"

[[fault]]
build = "make eco3-src && patch -d build/eco3/src -p4 --batch < tests/faults/eco3_minimum_no_copy.patch"
patch = "tests/faults/eco3_minimum_no_copy.patch"
fails = "bench:run/test=minimum"

# ECO 3: a window with fewer than two local maxima sends its held second bin again
[[fault]]
build = "make eco3-src && patch -d build/eco3/src -p4 --batch < tests/faults/eco3_second_missing_kept.patch"
patch = "tests/faults/eco3_second_missing_kept.patch"
fails = "bench:run/test=minimum"

# ECO 3: an input of a used spare left floating in the final netlist must fail the spare check
[[fault]]
name = "eco3_spare_input_floating"
build = "python3 scripts/spoil_spares.py float build/eco3/flow/final/inanga_hdn.v build/eco3/flow/final/inanga_hdn.v spare_east_nand2_0 B"
needs = ["build/eco3/flow/final/inanga_hdn.def", "build/eco3/flow/final/inanga_hdn.v", "build/eco3/flow/final/scan_chains.tsv", "build/eco2/flow/final/inanga_hdn.def"]
command = "make check-spares-eco3"
says = "CHECK SPARES FAIL"
