# ============================================================================
# dargaville_c0_func.sdc
# C0 top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# C0 runs at the B0 speed bin from synthesis on
if {![info exists ::clk_period]} {
  set ::clk_period 888.9
}
set pclk_period 10000.0

create_clock -name clk  -period $::clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period  [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional mode: scan enable and test mode are both held low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Ports, derates and crossings
# ----------------------------------------------------------------------------

set scan_port_delay 250
source constraints/dargaville_common.sdc
