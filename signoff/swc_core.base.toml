design = "design.json"

[files]
synth = "build/synth/swc_core.v"
def = "build/flow/def/6_final.def"
gds = "build/flow/results/asap7/swc_core/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swc_core_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/swc_core_capture.sdc"]

# TEST PINS IN FUNCTIONAL MODE
# The scan pins and test_clk are idle in functional mode. The limits give them
# no budget there, so they get the switch ports' budget.
[[timing.port]]
name = ["scan_in*", "scan_out*", "test_clk"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, so the netlist is compared with scan_en low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous board reset, released through the two-stage synchronizer in the clock control"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["shift", "capture"]
gated_by = ["test_mode"]
reason = "test_mode holds the synchronized reset inactive, so the raw reset reaches only the synchronizer stages"
