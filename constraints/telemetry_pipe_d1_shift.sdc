# ============================================================================
# telemetry_pipe_d1_shift.sdc
# Scan shift mode of the D1 partition
# ============================================================================

# Shift runs at 100 MHz
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Every flop is on a chain and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The pipe inputs keep the functional delay in ps, and the scan ports the
# top's functional share
set pipe_input_delay 551
set scan_port_share  0.65

source constraints/telemetry_pipe_common.sdc
