# ------------------------------------------------------------------
# jsi.toml  Sign-off configuration of the jsi block
# ------------------------------------------------------------------

include = ["signoff/jsi.limits.toml", "signoff/jsi_coverage.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/jsi/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/jsi/base/6_final.odb"
gds   = "build/flow/results/asap7/jsi/base/6_final.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The scan ports stand in the RTL with scan_out tied low; the flow swaps the
# flops for scan flops and stitches the chains in the layout
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in the layout; functional mode holds scan_en and test_mode low"

# ------------------------------------------------------------------
# Port budgets of the project's own
# ------------------------------------------------------------------

# Scan ports in functional mode take the stream budgets, since they sit
# beside the stream pins and share the core clock
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.365]

# Shift runs at 10 ns; the tester gets 40% of the period on each side
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# A one-cycle bubble in the workload must fail the throughput goal
[[fault]]
patch = "tests/faults/workload_bubble.patch"
fails = "goals"
