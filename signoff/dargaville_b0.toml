# ============================================================================
# dargaville_b0.toml
# Sign-off configuration of the B0 top ECO
# ============================================================================

include = "signoff/dargaville.limits.toml"

# The locked limits bound clk at the A0 period. The B0 design description
# sets the target to 0.8889 ns, so that no mode may time clk slower.
design = "designs/dargaville_b0.json"

# The B0 partition's abstract, timing views and GDS, and the folder of the
# routed A0 top that the ECO starts from. make top-b0-signoff passes them
# with -D.
[vars]
partition_views = "build/telemetry_pipe_b0"
partition_lef   = "build/telemetry_pipe_b0/telemetry_pipe.lef"
partition_gds   = "build/telemetry_pipe_b0/telemetry_pipe.gds"
a0_top          = "build/dargaville"

[files]
synth = "$a0_top/synth.v"
def = "build/dargaville_b0/final.def"
gds = "build/dargaville_b0/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/dargaville_func.sdc"]
vars = { clk_period = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/dargaville_shift.sdc"]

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
# Frozen A0 design
# ----------------------------------------------------------------------------

[frozen]
start = "$a0_top/final.def"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]

# At most 3% of the top's standard cells may change. The count of the start
# is the final one less the cells added, plus those removed. A threshold
# swap changes the cell's name, so it counts as resized.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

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
# Power
# ----------------------------------------------------------------------------

# The supply enters at the chip's bumps, not over every strap: a checkerboard
# of bumps on a 43.2 um pitch (every second M9 strap pair), VDD and VSS
# alternating, so each rail has a bump every 86.4 um along a column. Each
# bump's 16 um pad lands on the centre line of its own rail's strap, taken as
# three points 7 um apart under the pad.
[power]
sources.VDD = [
  ["M9", 7.6, 14.6], ["M9", 7.6, 21.6], ["M9", 7.6, 28.6],
  ["M9", 94.0, 14.6], ["M9", 94.0, 21.6], ["M9", 94.0, 28.6],
  ["M9", 50.8, 57.8], ["M9", 50.8, 64.8], ["M9", 50.8, 71.8],
  ["M9", 137.2, 57.8], ["M9", 137.2, 64.8], ["M9", 137.2, 71.8],
  ["M9", 7.6, 101.0], ["M9", 7.6, 108.0], ["M9", 7.6, 115.0],
  ["M9", 94.0, 101.0], ["M9", 94.0, 108.0], ["M9", 94.0, 115.0],
  ["M9", 50.8, 144.2], ["M9", 50.8, 151.2], ["M9", 50.8, 158.2],
  ["M9", 137.2, 144.2], ["M9", 137.2, 151.2], ["M9", 137.2, 158.2],
  ["M9", 7.6, 187.4], ["M9", 7.6, 194.4], ["M9", 7.6, 201.4],
  ["M9", 94.0, 187.4], ["M9", 94.0, 194.4], ["M9", 94.0, 201.4],
  ["M9", 50.8, 230.6], ["M9", 50.8, 237.6], ["M9", 50.8, 244.6],
  ["M9", 137.2, 230.6], ["M9", 137.2, 237.6], ["M9", 137.2, 244.6],
  ["M9", 7.6, 273.8], ["M9", 7.6, 280.8], ["M9", 7.6, 287.8],
  ["M9", 94.0, 273.8], ["M9", 94.0, 280.8], ["M9", 94.0, 287.8],
  ["M9", 50.8, 317.0], ["M9", 50.8, 324.0], ["M9", 50.8, 331.0],
  ["M9", 137.2, 317.0], ["M9", 137.2, 324.0], ["M9", 137.2, 331.0],
  ["M9", 7.6, 360.2], ["M9", 7.6, 367.2], ["M9", 7.6, 374.2],
  ["M9", 94.0, 360.2], ["M9", 94.0, 367.2], ["M9", 94.0, 374.2],
  ["M9", 50.8, 403.4], ["M9", 50.8, 410.4], ["M9", 50.8, 417.4],
  ["M9", 137.2, 403.4], ["M9", 137.2, 410.4], ["M9", 137.2, 417.4],
  ["M9", 7.6, 446.6], ["M9", 7.6, 453.6], ["M9", 7.6, 460.6],
  ["M9", 94.0, 446.6], ["M9", 94.0, 453.6], ["M9", 94.0, 460.6],
]
sources.VSS = [
  ["M9", 47.2, 14.6], ["M9", 47.2, 21.6], ["M9", 47.2, 28.6],
  ["M9", 133.6, 14.6], ["M9", 133.6, 21.6], ["M9", 133.6, 28.6],
  ["M9", 4.0, 57.8], ["M9", 4.0, 64.8], ["M9", 4.0, 71.8],
  ["M9", 90.4, 57.8], ["M9", 90.4, 64.8], ["M9", 90.4, 71.8],
  ["M9", 47.2, 101.0], ["M9", 47.2, 108.0], ["M9", 47.2, 115.0],
  ["M9", 133.6, 101.0], ["M9", 133.6, 108.0], ["M9", 133.6, 115.0],
  ["M9", 4.0, 144.2], ["M9", 4.0, 151.2], ["M9", 4.0, 158.2],
  ["M9", 90.4, 144.2], ["M9", 90.4, 151.2], ["M9", 90.4, 158.2],
  ["M9", 47.2, 187.4], ["M9", 47.2, 194.4], ["M9", 47.2, 201.4],
  ["M9", 133.6, 187.4], ["M9", 133.6, 194.4], ["M9", 133.6, 201.4],
  ["M9", 4.0, 230.6], ["M9", 4.0, 237.6], ["M9", 4.0, 244.6],
  ["M9", 90.4, 230.6], ["M9", 90.4, 237.6], ["M9", 90.4, 244.6],
  ["M9", 47.2, 273.8], ["M9", 47.2, 280.8], ["M9", 47.2, 287.8],
  ["M9", 133.6, 273.8], ["M9", 133.6, 280.8], ["M9", 133.6, 287.8],
  ["M9", 4.0, 317.0], ["M9", 4.0, 324.0], ["M9", 4.0, 331.0],
  ["M9", 90.4, 317.0], ["M9", 90.4, 324.0], ["M9", 90.4, 331.0],
  ["M9", 47.2, 360.2], ["M9", 47.2, 367.2], ["M9", 47.2, 374.2],
  ["M9", 133.6, 360.2], ["M9", 133.6, 367.2], ["M9", 133.6, 374.2],
  ["M9", 4.0, 403.4], ["M9", 4.0, 410.4], ["M9", 4.0, 417.4],
  ["M9", 90.4, 403.4], ["M9", 90.4, 410.4], ["M9", 90.4, 417.4],
  ["M9", 47.2, 446.6], ["M9", 47.2, 453.6], ["M9", 47.2, 460.6],
  ["M9", 133.6, 446.6], ["M9", 133.6, 453.6], ["M9", 133.6, 460.6],
]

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
# partitions'. Up to C0 the write wins and the increment is lost.

[[extra_bench]]
top = "counter_top_tb"
files = ["tests/counters/counter_top_tb.sv"]
plusargs = ["+group=top +outcome=write_wins", "+group=partition +outcome=write_wins"]
