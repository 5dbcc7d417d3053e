# ============================================================================
# dargaville_common.sdc
# Top level ports, derates and crossings of both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The score SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set pipe_inputs [get_ports {pipe0_* pipe1_* pipe2_* pipe3_*}]
set_input_delay {*}$core_outside -max 440 $pipe_inputs
set_input_delay {*}$core_outside -min 0   $pipe_inputs

set_input_delay {*}$core_outside -max 360 [get_ports timestamp*]
set_input_delay {*}$core_outside -min 0   [get_ports timestamp*]

set report_outputs [get_ports {report0_* report1_* report2_* report3_*}]
set_output_delay {*}$core_outside -max 340 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs

# ----------------------------------------------------------------------------
# APB interface
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0    $apb_inputs

set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------------------

# Chains 0 to 19 shift on clk, chain 20 on pclk
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set apb_scan_input    [get_ports {scan_in[20]}]
set apb_scan_output   [get_ports {scan_out[20]}]

set_input_delay  {*}$core_outside -max $scan_port_delay $core_scan_inputs
set_input_delay  {*}$core_outside -min 0                $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0                $core_scan_outputs
set_input_delay  {*}$apb_outside  -max $scan_port_delay $apb_scan_input
set_input_delay  {*}$apb_outside  -min 0                $apb_scan_input
set_output_delay {*}$apb_outside  -max $scan_port_delay $apb_scan_output
set_output_delay {*}$apb_outside  -min 0                $apb_scan_output

set_input_delay {*}$core_outside -max $scan_port_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0                [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and enter only the first
# stage of their two-flop synchronizers. The bound keeps the pin-to-flop wire
# within one core cycle; hold has no meaning for an asynchronous level.
set core_reset_stage [get_cells {u_core_reset_sync.level_sync.first_stage*}]
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# presetn: as rst_n, into the pclk synchronizer
set apb_reset_stage [get_cells {u_apb_reset_sync.level_sync.first_stage*}]
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_stage
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stage

# ----------------------------------------------------------------------------
# Register bridge between pclk and clk
# ----------------------------------------------------------------------------

# Each crossing below is bounded to one core cycle, not timed against the
# other clock, because the two clocks are asynchronous. The bound keeps the
# skew between the bits of a held word below the two-flop delay of the
# handshake that qualifies it. Hold is not checked across the two clocks.

# pclk to clk: request into its synchronizer
set request_source [get_cells {u_apb_slave.request$*}]
set request_stage  [get_cells {u_bridge.request_sync.first_stage*}]
set_max_delay $::clk_period -ignore_clock_latency -from $request_source -to $request_stage
set_false_path -hold -from $request_source -to $request_stage

# pclk to clk: address, write flag and data, held while the request is open
set held_request [get_cells {u_apb_slave.request_address* u_apb_slave.request_write* u_apb_slave.request_wdata*}]
set access_fields [get_cells {u_bridge.access_address* u_bridge.access_write* u_bridge.access_wdata*}]
set_max_delay $::clk_period -ignore_clock_latency -from $held_request -to $access_fields
set_false_path -hold -from $held_request -to $access_fields

# clk to pclk: acknowledge into its synchronizer
set acknowledge_source [get_cells {u_bridge.acknowledge$*}]
set acknowledge_stage  [get_cells {u_apb_slave.acknowledge_sync.first_stage*}]
set_max_delay $::clk_period -ignore_clock_latency -from $acknowledge_source -to $acknowledge_stage
set_false_path -hold -from $acknowledge_source -to $acknowledge_stage

# clk to pclk: core-in-reset level into its synchronizer
set core_reset_source [get_cells {u_reset_pipeline.core_local*}]
set core_reset_level  [get_cells {u_apb_slave.core_reset_sync.first_stage*}]
set_max_delay $::clk_period -ignore_clock_latency -from $core_reset_source -to $core_reset_level
set_false_path -hold -from $core_reset_source -to $core_reset_level

# clk to pclk: read data and error, held until the acknowledge is seen
set held_response [get_cells {u_bridge.response_rdata* u_bridge.response_error*}]
set apb_response  [get_cells {u_apb_slave.prdata* u_apb_slave.pslverr*}]
set_max_delay $::clk_period -ignore_clock_latency -from $held_response -to $apb_response
set_false_path -hold -from $held_response -to $apb_response
