# ============================================================================
# dargaville_e0.toml
# Sign-off configuration of the E0 top
# ============================================================================

# The bump supply points follow the C0 outline, so a script writes them
include = ["signoff/dargaville_e0.limits.toml", "signoff/dargaville_c0_bumps.toml"]

# The E0 locked limits bound clk at 0.8333 ns in func and fix the C0
# outline's die area; the E0 design description sets the same target.
design = "designs/dargaville_e0.json"

# The E0 partition's abstract, timing views and GDS
[vars]
partition_views = "build/telemetry_pipe_e0"
partition_lef   = "build/telemetry_pipe_e0/telemetry_pipe.lef"
partition_gds   = "build/telemetry_pipe_e0/telemetry_pipe.gds"

# The reference netlist is the E0 RTL (D1's with the metric bank's mend)
# synthesized at 833.3 ps; the layout is E0's own, with its spare cells
[files]
synth = "build/dargaville_e0/synth.v"
def = "build/dargaville_e0/final.def"
gds = "build/dargaville_e0/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/dargaville_e0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dargaville_e0_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

# Shift mode keeps the functional budgets in ps
[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "timestamp*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "report*"
modes = ["shift"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "psel"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "penable"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pwrite"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "paddr*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "pwdata*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "prdata*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pready"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pslverr"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "telemetry_pipe"
lef = "$partition_lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/telemetry_pipe_slow.lib", typical = "$partition_views/telemetry_pipe_typical.lib", fast = "$partition_views/telemetry_pipe_fast.lib" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Reset pins: each enters only the first stage of its own two-flop chain
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through the core and APB reset synchronizers"

# Register bridge, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request$*"]
reason = "four-phase request of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address*", "u_apb_slave.request_write*", "u_apb_slave.request_wdata*"]
reason = "address, write flag and data, held while the request is open and taken when the synchronized request starts the access"

# Register bridge, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge$*", "u_reset_pipeline.core_local*"]
reason = "acknowledge of the register bridge, and the core-in-reset level that ends open transfers with an error"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_rdata*", "u_bridge.response_error*"]
reason = "read data and error, held from before the acknowledge rises until the next access"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = [
          "paddr[0]", "paddr[1]", "timestamp[0]", "timestamp[1]", "timestamp[2]", "timestamp[3]",
          "timestamp[4]", "timestamp[5]", "timestamp[6]", "timestamp[7]", "timestamp[8]", "timestamp[9]",
          "timestamp[25]", "timestamp[26]", "timestamp[27]", "timestamp[28]", "timestamp[29]", "timestamp[30]",
          "timestamp[31]",
]
reason = "APB transfers are word-aligned, so paddr[1:0] is not decoded. The time is kept as 15-bit ticks of 1,024 counts (timestamp[24:10]), so its lower ten and upper seven bits are not read."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops in layout; the top's own chains are stitched there too"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "apb_core_bridge"
text = ["default: begin"]
reason = "the state register holds one of its three codes from reset on, so no input reaches the fourth code that the default catches"

[[coverage.exclude]]
module = "apb_slave"
text = ["default: begin"]
reason = "the state register holds one of its three codes from reset on, so no input reaches the fourth code that the default catches"

[[coverage.exclude]]
module = "apb_slave"
text = ["end else if (!acknowledge_synced) begin"]
reason = "at the specified clocks the core half drops its acknowledge a few clk cycles after the request falls, long before the pclk half can start its next request, so START never finds the acknowledge still high"

[[coverage.exclude]]
module = "metric_bank"
text = ["end else if (sweep_skips[op0_sweep_macro] != 5'(SWEEP_WAIT)) begin"]
reason = "a skip count at SWEEP_WAIT forces the macro's next sweep slot idle, so no update can cancel that operation and the count never passes SWEEP_WAIT"

[[coverage.exclude]]
module = "pipe_config"
text = ["default: read_value = 32'd0;"]
reason = "the register file sends a partition only the words of its configuration table, so no access reaches the default read"

# ----------------------------------------------------------------------------
# Counter writes that meet an increment
# ----------------------------------------------------------------------------
# Directed bench over APB, one run for the top's counters and one for the
# partitions', with the D1 outcome: the written value plus the increment,
# MALFORMED and DISCARDED stopped at all ones, and a STATUS write's error.

[[extra_bench]]
top = "counter_top_tb"
files = ["build/d1/tests/counters/counter_top_tb.sv"]
plusargs = ["+group=top +outcome=error_stop", "+group=partition +outcome=error_stop"]
