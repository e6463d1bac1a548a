# Sign-off configuration of the wide-memory derivative: release 3.1's function with the line buffer in eight
# 256 x 256 SRAMs, in an outline of its own. The design is the derivative's RTL, whose synthesized netlist is the
# reference, and the specification's limits for it stand in the included file of its name. The outline joins
# them at the RTL freeze.
include = "signoff/inanga_hdn_wide.limits.toml"
design = "wide/design.json"

# The power check's workload: the sustained run judges power, the drop and the bench's goals at full rate
[vars]
workload = "test=workload"

[files]
synth = "build/wide/flow/synth/inanga_hdn.v"
def = "build/wide/flow/final/inanga_hdn.def"
gds = "build/wide/flow/final/inanga_hdn.gds"

[[mode]]
name = "func"
sdc = ["wide/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["wide/constraints/shift.sdc"]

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
name = "fakeram7_256x256"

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

# Design review fixes taken out one at a time; the run named must fail on each. Each patch is taken out of the
# 1.0 RTL, and the derivative's patched copy is made again from it.
[[fault]]
build = "make wide-src"
patch = "tests/faults/lane_weights_early.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make wide-src"
patch = "tests/faults/width_change_taken.patch"
fails = "bench:run/test=random,seed=1"

[[fault]]
build = "make wide-src"
patch = "tests/faults/config_gate_no_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
build = "make wide-src"
patch = "tests/faults/error_keeps_running.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make wide-src"
patch = "tests/faults/prior_seven_stages.patch"
fails = "bench:run/test=workload"

[[fault]]
build = "make wide-src"
patch = "tests/faults/no_frame_tag.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make wide-src"
patch = "tests/faults/line_mark_ignored.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make wide-src"
patch = "tests/faults/pending_stays_valid.patch"
fails = "bench:run/test=malformed"

[[fault]]
build = "make wide-src"
patch = "tests/faults/prior_break_ignored.patch"
fails = "bench:run/test=malformed"

# Configuration echo against a cut window (interface, Errors)
[[fault]]
build = "make wide-src"
patch = "tests/faults/echo_keeps_window.patch"
fails = "bench:run/test=malformed"

# Design review 5 in the four-state run
[[fault]]
name = "config_gate_no_reset_fourstate"
build = "make wide-src"
patch = "tests/faults/config_gate_no_reset.patch"
command = "make wide-fourstate"
says = "FOURSTATE FAIL"

# ECO 1 rules taken out of the ECO 3 copy, one at a time. A fault's patch is applied before its build, so
# the build makes the copy again and plants the patch in the new copy. The peak stage's two faults have ECO 3
# versions, because ECO 3 changed a line of their context.
[[fault]]
build = "make wide-src && patch -d build/wide/src -p4 --batch < tests/faults/eco1_minimum_current_bank.patch"
patch = "tests/faults/eco1_minimum_current_bank.patch"
fails = "bench:run/test=minimum"

[[fault]]
build = "make wide-src && patch -d build/wide/src -p4 --batch < tests/faults/eco3_minimum_equal_no_return.patch"
patch = "tests/faults/eco3_minimum_equal_no_return.patch"
fails = "bench:run/test=minimum"

[[fault]]
build = "make wide-src && patch -d build/wide/src -p4 --batch < tests/faults/eco3_minimum_no_copy.patch"
patch = "tests/faults/eco3_minimum_no_copy.patch"
fails = "bench:run/test=minimum"

# ECO 3: a window with fewer than two local maxima sends its held second bin again
[[fault]]
build = "make wide-src && patch -d build/wide/src -p4 --batch < tests/faults/eco3_second_missing_kept.patch"
patch = "tests/faults/eco3_second_missing_kept.patch"
fails = "bench:run/test=minimum"
