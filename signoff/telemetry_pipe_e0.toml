# ============================================================================
# telemetry_pipe_e0.toml
# Sign-off configuration of the E0 partition
# ============================================================================

include = "signoff/telemetry_pipe_e0.limits.toml"

# The E0 locked limits bound clk at 0.8333 ns in func and fix the C0
# outline's die area; the E0 design description sets the same target.
design = "designs/telemetry_pipe_e0.json"

# The reference netlist is the E0 RTL (D1's with the metric bank's mend)
# synthesized at 833.3 ps; the layout is E0's own, with its spare cells
[files]
synth = "build/telemetry_pipe_e0/synth.v"
def = "build/telemetry_pipe_e0/final.def"
gds = "build/telemetry_pipe_e0/telemetry_pipe.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/telemetry_pipe_e0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/telemetry_pipe_e0_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Shares of the cycle between the partition's registers and the top's, as
# derived in the partition's SDC. The pipe inputs stay in ns, at the delay
# that the E0 mode constraints set from E0's own layouts.

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "pipe_*"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "timestamp*"
input_pct = [0, 60]

[[timing.port]]
name = "record_out_*"
output_pct = [0, 65]

[[timing.port]]
name = "record_in_ready"
output_pct = [0, 50]

[[timing.port]]
name = "record_in_*"
input_pct = [0, 45]

[[timing.port]]
name = "score_*"
output_pct = [0, 50]

[[timing.port]]
name = "config_rdata*"
output_pct = [0, 60]

[[timing.port]]
name = "config_*"
input_pct = [0, 35]

[[timing.port]]
name = "busy"
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
input_pct = [0, 50]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 66]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 66]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into four chains in layout"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["pipe_time[0]", "pipe_time[1]", "pipe_time[2]", "pipe_time[3]", "pipe_time[4]",
         "pipe_time[5]", "pipe_time[6]", "pipe_time[7]", "pipe_time[8]", "pipe_time[9]",
         "pipe_time[25]", "pipe_time[26]", "pipe_time[27]", "pipe_time[28]", "pipe_time[29]",
         "pipe_time[30]", "pipe_time[31]"]
reason = "the stored time is ingress time bits 24 to 10 (one tick is 1,024 ns); the pipe keeps the parser's full 32-bit field at its port"

[[allow]]
what = "unread_input"
names = ["record_in_dest[7]", "record_in_dest[8]"]
reason = "the crossbar routes on dest[8:7], so every record that reaches a bank carries that bank's own value there"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's flops have synchronous resets from the top, so test mode has nothing to bypass inside it; the port keeps the partition's test interface equal to the top's"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "pipe_config"
text = ["default: read_value = 32'd0;"]
reason = "the register file sends a partition only the words of its configuration table, so no access reaches the default read"

# ----------------------------------------------------------------------------
# Counter writes that meet an increment
# ----------------------------------------------------------------------------
# Directed bench of the partition, with the D1 outcome: the written value
# plus the increment, and MALFORMED and DISCARDED stopped at all ones

[[extra_bench]]
top = "counter_pipe_tb"
files = ["build/d1/tests/counters/counter_pipe_tb.sv"]
plusargs = ["+outcome=error_stop"]
