# ============================================================================
# telemetry_pipe_e0_shift.sdc
# Scan shift mode of the E0 partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk: scan shift at 100 MHz
# ----------------------------------------------------------------------------

set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

# Every flop is on a chain and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Pipe inputs and scan ports: measured on the E0 layouts
# ----------------------------------------------------------------------------
# The pipe input delay is the four-term sum of the specification's pipe
# input budget, measured on E0's own final layouts with sign-off's
# extraction (make report-pipe-budget CHECKS_REVISION=e0). The top's share
# of the scan ports follows E0's own run from the south scan ports. Both
# keep their functional values in shift mode: the pipe inputs in ps, the
# scan ports as a share of the 10 ns period.

set pipe_input_delay 550
set scan_port_share  0.66

# Every other port keeps the specification's share of the period, every
# exception and derate is the partition's common one
source constraints/telemetry_pipe_common.sdc
