# Sign-off configuration of the 1.25 GHz grade (release 2.0): release 1.3's function on base layers of its own,
# closed at 800 ps. The design is the grade's RTL, whose synthesized netlist is the reference, and the
# specification's limits for the grade stand in the included file of its name.
include = "signoff/inanga_hdn_1g25.limits.toml"
design = "1g25/design.json"

[files]
synth = "build/1g25/flow/synth/inanga_hdn.v"
def = "build/1g25/flow/final/inanga_hdn.def"
gds = "build/1g25/flow/final/inanga_hdn.gds"

# The grade drops into the place of the 1.0625 GHz grade: the ports, their pins and order, and the outline
# are those of release 1.3. Everything inside the outline is new.
[frozen]
start = "build/eco3/flow/final/inanga_hdn.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade replaces release 1.3 in the same place on the die"

[[mode]]
name = "func"
sdc = ["1g25/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["1g25/constraints/shift.sdc"]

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
# of those straps. The SRAMs' 3.53 mW each comes from the limits.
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
# 1.0 RTL, and the grade's patched copy is made again from it.
[[fault]]
build = "make grade-src"
patch = "tests/faults/lane_weights_early.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make grade-src"
patch = "tests/faults/row_slots_frame_reset.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make grade-src"
patch = "tests/faults/width_change_taken.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
build = "make grade-src"
patch = "tests/faults/window_bank_current.patch"
fails = "bench:run/test=banks"

[[fault]]
build = "make grade-src"
patch = "tests/faults/config_gate_no_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
build = "make grade-src"
patch = "tests/faults/error_keeps_running.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make grade-src"
patch = "tests/faults/prior_seven_stages.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make grade-src"
patch = "tests/faults/no_frame_tag.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make grade-src"
patch = "tests/faults/line_mark_ignored.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make grade-src"
patch = "tests/faults/pending_stays_valid.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make grade-src"
patch = "tests/faults/prior_break_ignored.patch"
fails = "bench:run/test=malformed"

# Configuration echo against a cut window (interface, Errors)
[[fault]]
build = "make grade-src"
patch = "tests/faults/echo_keeps_window.patch"
fails = "bench:run/test=malformed"

# Design review 5 in the four-state run
[[fault]]
name = "config_gate_no_reset_fourstate"
build = "make grade-src"
patch = "tests/faults/config_gate_no_reset.patch"
command = "make grade-fourstate"
says = "FOURSTATE FAIL"

# ECO 1 rules taken out of the ECO 3 copy, one at a time. A fault's patch is applied before its build, so
# the build makes the copy again and plants the patch in the new copy. The peak stage's two faults have ECO 3
# versions, because ECO 3 changed a line of their context.
[[fault]]
build = "make grade-src && patch -d build/1g25/src -p4 --batch < tests/faults/eco1_minimum_current_bank.patch"
patch = "tests/faults/eco1_minimum_current_bank.patch"
fails = "bench:run/test=minimum"

[[fault]]
build = "make grade-src && patch -d build/1g25/src -p4 --batch < tests/faults/eco3_minimum_equal_no_return.patch"
patch = "tests/faults/eco3_minimum_equal_no_return.patch"
fails = "bench:run/test=minimum"

[[fault]]
build = "make grade-src && patch -d build/1g25/src -p4 --batch < tests/faults/eco3_minimum_no_copy.patch"
patch = "tests/faults/eco3_minimum_no_copy.patch"
fails = "bench:run/test=minimum"

# ECO 3: a window with fewer than two local maxima sends its held second bin again
[[fault]]
build = "make grade-src && patch -d build/1g25/src -p4 --batch < tests/faults/eco3_second_missing_kept.patch"
patch = "tests/faults/eco3_second_missing_kept.patch"
fails = "bench:run/test=minimum"
