# ============================================================================
# dargaville.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/dargaville.limits.toml"
design = "design.json"

# The partition's timing views: placeholders written from its placed
# database until the routed partition writes its own
[vars]
partition_views = "build/dargaville/partition"

[files]
synth = "build/dargaville/synth.v"
def = "build/dargaville/final.def"
gds = "build/dargaville/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/dargaville_func.sdc"]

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
lef = "build/telemetry_pipe/telemetry_pipe_placed.lef"
gds = "build/telemetry_pipe/final.gds"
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

# In test mode the synchronizer outputs are forced inactive
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive, so the pins reach no register in shift"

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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops in layout; the top's own chains are stitched there too"
