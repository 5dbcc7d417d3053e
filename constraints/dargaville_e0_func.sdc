# ============================================================================
# dargaville_e0_func.sdc
# E0 top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks: clk at the 1.2 GHz speed grade, pclk asynchronous to it
# ----------------------------------------------------------------------------

if {![info exists ::clk_period]} {
  set ::clk_period 833.3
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
# The core ports keep their delays in ps (440 ps on the pipe inputs, 360 ps
# on timestamp, 340 ps on the reports), APB 4 ns; the scan ports 250 ps
# outside. The crossing bounds between clk and pclk take the core period;
# each exception's reason stands beside it in the common file.

set scan_port_delay 250
source constraints/dargaville_common.sdc
