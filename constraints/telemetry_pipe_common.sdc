# ============================================================================
# telemetry_pipe_common.sdc
# Ports, derates and budgets of the partition in every mode
# ============================================================================
# Units are ps and fF. The mode file defines clk_period, creates the clock and
# sets the test inputs before it sources this file.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Every input, the clock too, is driven by a top-level buffer or register
# beside the edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# A top buffer input and a few um of channel wire
set_load 3.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition shares each cycle with the top. Figures at the A0 period
# (925.9 ps); the pipe inputs stay in ps when the period moves, the other
# budgets are shares of the period.
#
#   Port group          Top level path                           Top share   Delay (ps)
#   pipe_*              440 parser budget + 40 port buffer and      fixed        545
#                       west channel + 35 partition clocked early
#                       + 30 derate on the top's clock path
#   timestamp           north register, flight down the stack         60%        556
#   record_out_*        flight up to three partitions, queue write    65%        602
#   record_in_*         queue head, round-robin select, east wire     45%        417
#   record_in_ready     pop of the round-robin select                 50%        463
#   score_*             shard SRAM address and data setup             50%        463
#   config_* (in)       register file at the north, stack flight      35%        324
#   config_rdata        stack flight, register file read mux          60%        556
#   busy                stack flight into the status register         60%        556
#   rst_n               per-partition reset register beside the edge  50%        463
#   scan_in, scan_out   top scan ports on the south edge              40%        370
#
# Every port is registered at the partition edge except record_in_*, which
# steers the bank's SRAM address, and config_*, which is decoded into the
# configuration and counter registers in the same cycle. Those two keep the
# larger inside share, so the top must register its configuration bus beside
# each partition. In shift mode the shares apply to the 10 ns period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A revision laid out afresh sets its own pipe input delay from its layouts
if {![info exists pipe_input_delay]} {
  set pipe_input_delay 545
}
set pipe_inputs [get_ports {pipe_valid pipe_last pipe_data[*] pipe_offset[*] pipe_hops[*] \
                            pipe_bitmap[*] pipe_dest[*] pipe_path[*] pipe_time[*]}]
set_input_delay {*}$outside -max $pipe_input_delay $pipe_inputs
set_input_delay {*}$outside -min 0 $pipe_inputs

set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] [get_ports timestamp[*]]
set_input_delay {*}$outside -min 0 [get_ports timestamp[*]]

set record_outputs [get_ports {record_out_valid record_out_dest[*] record_out_path[*] \
                               record_out_mask[*] record_out_util[*] record_out_occ[*] \
                               record_out_lat[*] record_out_time[*]}]
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

set record_inputs [get_ports {record_in_valid record_in_dest[*] record_in_path[*] \
                              record_in_mask[*] record_in_util[*] record_in_occ[*] \
                              record_in_lat[*] record_in_time[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs

set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports record_in_ready]
set_output_delay {*}$outside -min 0 [get_ports record_in_ready]

set score_outputs [get_ports {score_valid score_dest[*] score_path[*] score_value[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $score_outputs
set_output_delay {*}$outside -min 0 $score_outputs

set config_inputs [get_ports {config_valid config_write config_addr[*] config_wdata[*]}]
set_input_delay {*}$outside -max [expr {0.35 * $clk_period}] $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

set status_outputs [get_ports {config_rdata[*] busy}]
set_output_delay {*}$outside -max [expr {0.60 * $clk_period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# The top's share of the scan ports' cycle follows the run from the top's
# south edge; a revision laid out afresh sets it from its layouts
if {![info exists scan_port_share]} {
  set scan_port_share 0.40
}
set_input_delay {*}$outside -max [expr {$scan_port_share * $clk_period}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {$scan_port_share * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
