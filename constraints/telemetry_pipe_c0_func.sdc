# ============================================================================
# telemetry_pipe_c0_func.sdc
# Functional mode of the C0 partition
# ============================================================================

# C0 runs at the B0 speed bin from synthesis on
if {![info exists clk_period]} {
  set clk_period 888.9
}
create_clock -name clk -period $clk_period [get_ports clk]

# Test inputs are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Pipe input delay and the top's share of the scan ports, measured on the
# C0 layouts and derived in the specification
set pipe_input_delay 547
set scan_port_share  0.65

source constraints/telemetry_pipe_common.sdc
