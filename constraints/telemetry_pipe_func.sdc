# ============================================================================
# telemetry_pipe_func.sdc
# Functional mode of the partition
# ============================================================================

# A0 period; the B0 runs set clk_period to 888.9 before reading this file
if {![info exists clk_period]} {
  set clk_period 925.9
}
create_clock -name clk -period $clk_period [get_ports clk]

# Test inputs are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/telemetry_pipe_common.sdc
