# ============================================================================
# telemetry_pipe_e0_func.sdc
# Functional mode of the E0 partition
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk: the 1.2 GHz speed grade from synthesis on
# ----------------------------------------------------------------------------

if {![info exists clk_period]} {
  set clk_period 833.3
}
create_clock -name clk -period $clk_period [get_ports clk]

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

# Scan enable and test mode are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Pipe inputs and scan ports: measured on the E0 layouts
# ----------------------------------------------------------------------------
# The pipe input delay is the four-term sum of the specification's pipe
# input budget, measured on E0's own final layouts with sign-off's
# extraction (make report-pipe-budget CHECKS_REVISION=e0). The top's share
# of the scan ports follows E0's own run from the south scan ports.

set pipe_input_delay 550
set scan_port_share  0.66

# Every other port keeps the specification's share of the period, every
# exception and derate is the partition's common one
source constraints/telemetry_pipe_common.sdc
