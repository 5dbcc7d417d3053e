# ============================================================================
# telemetry_pipe_d1_func.sdc
# Functional mode of the D1 partition
# ============================================================================

# D1 runs at the B0 speed bin, as C0 and D0 do
if {![info exists clk_period]} {
  set clk_period 888.9
}
create_clock -name clk -period $clk_period [get_ports clk]

# Test inputs are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Pipe input delay measured on the D0 layouts, whose clock and pipe input
# wires D1 keeps. The top's share of the scan ports stays C0's.
set pipe_input_delay 551
set scan_port_share  0.65

source constraints/telemetry_pipe_common.sdc
