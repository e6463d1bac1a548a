# Sign-off configuration of inanga_hdn; the specification's limits stand in the included file
include = "signoff/inanga_hdn.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/inanga_hdn.v"
def = "build/flow/5_place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
