# ============================================================================
# dargaville_e0_shift.sdc
# E0 top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks: both shift at 100 MHz
# ----------------------------------------------------------------------------
# The crossing bounds take E0's functional core period, so they stay as
# tight as in the functional mode.

set ::clk_period 833.3
set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode are both held high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Ports, derates and crossings
# ----------------------------------------------------------------------------

set scan_port_delay 2000
source constraints/dargaville_common.sdc
