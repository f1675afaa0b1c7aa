# ------------------------------------------------------------------
# jsi_common.toml  Design settings shared by the jsi configurations
# ------------------------------------------------------------------

design = "design.json"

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
# Netlist structure
# ------------------------------------------------------------------

# No register holds bits 31 to 24, so the top write byte and its strobe
# are never read
[[allow]]
what   = "unread_input"
names  = ["pstrb[3]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
          "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "MAX_LENGTH ignores byte 3 and no other register defines bits 31 to 24 (Outrigger-JSI Ports and Registers, section 4.1)"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# Control bits of the four-phase handshakes, each on a jsi_sync pair in
# the capturing domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.clear_tag", "u_registers.length_request",
          "u_registers.reset_flag_acknowledge", "u_registers.snapshot_acknowledge",
          "u_status.length_acknowledge", "u_status.reset_flag", "u_status.snapshot_request",
          "u_apb_reset.logic_reset"]
reason = "handshake requests, acknowledges and the APB logic reset, on two-flop synchronizers (specification, section 10.1)"

# Snapshot words are held by the snapshot handshake while the register
# block loads them on the synchronized request
[[crossing]]
scheme = "qualified"
from   = ["u_status.snapshot_document_count", "u_status.snapshot_error_count",
          "u_status.snapshot_error_code", "u_status.snapshot_error_offset",
          "u_status.snapshot_error_document", "u_status.snapshot_clear_tag"]
to     = ["u_registers.view_*"]
reason = "held stable from request to acknowledge; loaded on the synchronized snapshot request (specification, section 10.2)"

# The maximum length is held by its own handshake while the core loads it
# on the synchronized length request
[[crossing]]
scheme = "qualified"
from   = ["u_registers.length_value"]
to     = ["u_status.max_length"]
reason = "held stable from request to acknowledge; loaded on the synchronized length request (specification, section 10.4)"

# Asynchronous assertion, synchronous release. Shift mode bypasses the
# synchronizers with test_mode, so the entries cover functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin into its reset synchronizer (specification, section 9.1)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset pin into its reset synchronizer (specification, section 9.1)"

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

# A one-cycle bubble in the workload must fail the bench's throughput check
[[fault]]
patch = "tests/faults/workload_bubble.patch"
fails = "bench"
