# ============================================================================
# route.tcl
# Global route with repair, then detailed route
# ============================================================================
# ROUTE_STEP is global (from the clock tree) or detailed (from the global
# route), so each step restarts from the database that the other saved.

set out $::env(PIPE_DIR)
set step $::env(ROUTE_STEP)
source flow/pipe/corners.tcl
source flow/pipe/backend_reports.tcl
source $::env(LAYOUT_TOOL_OPTIONS)
source flow/common/repair_slew.tcl

# From E0 on (PIPE_HOLD_MISSED_ONLY=1), hold is repaired only at endpoints
# that miss the margin: without that, the repair also pads endpoints that
# meet it narrowly
set hold_options {}
if {[info exists ::env(PIPE_HOLD_MISSED_ONLY)] && $::env(PIPE_HOLD_MISSED_ONLY) eq "1"} {
  set hold_options $::eco_hold_options
}

if {$step eq "global"} {
  read_db $out/cts.odb
} else {
  read_db $out/groute.odb
}

set clk_period $::env(PIPE_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $::env(PIPE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_from_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)

# The kit's delay cells are barred with the other small cells, but the
# registers behind the pipe inputs need about 30 ps of hold each (a minimum
# input delay of 0 at the mean clock arrival), which takes three or four
# plain buffers a bit. Hold repair may use them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals and clocks on M2 to M6; M1 holds the cells' pins and rails.

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The 268 east pins enter on M4 and M6 between the two SRAM pairs, where the
# bank logic also routes, and those horizontal edges ran one track over
# (capacity 17 against 18 in run 2 with the slew repair of the scan enable
# tree). The horizontal pin layers keep a little more of their tracks.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20
if {$::env(PIPE_ROUTE_SETTINGS) ne ""} {
  source $::env(PIPE_ROUTE_SETTINGS)
}

set metrics [dict create]
set block [ord::get_db_block]

# Reads the router's overflow from its own messages, so that a congested
# result stops the flow before detailed routing
proc route_globally {log_name args} {
  sta::redirect_string_begin
  set failed [catch {global_route {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set handle [open $log_name w]
  puts -nonewline $handle $text
  close $handle
  if {$failed} {
    error $message
  }
  set overflow 0
  foreach {- count} [regexp -all -inline -line {^\s*Total\s.*\s(\d+)\s*$} $text] {
    set overflow $count
  }
  return $overflow
}

if {$step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  set overflow [route_globally $out/groute_first.rpt -allow_congestion \
                  -congestion_report_file $out/congestion.rpt -verbose]
  dict set metrics overflow_first $overflow
  estimate_parasitics -global_routing
  record_slack metrics global

  # --------------------------------------------------------------------------
  # Repair on global routes
  # --------------------------------------------------------------------------

  # Slew is repaired again after hold repair, with a margin, because
  # extraction reads slews a little above the global-route estimate. The
  # scan enable is held by case analysis, so its tree is repaired only when
  # case-held nets are included (an INVx1 drove 11 SE pins at 0.327 ns
  # against the 0.32 ns limit in run 2).
  global_route -start_incremental
  repair_slew
  repair_timing -setup -setup_margin 20
  repair_timing -hold -hold_margin 10 {*}$hold_options
  repair_timing -setup -setup_margin 20
  repair_slew
  detailed_placement
  check_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

  set overflow [route_globally $out/groute_final.rpt -allow_congestion \
                  -congestion_report_file $out/congestion.rpt -verbose]
  dict set metrics overflow $overflow
  estimate_parasitics -global_routing
  record_slack metrics repaired
  record_port_clocks metrics $clk_period
  record_cells metrics
  report_checks -path_delay max -scenes slow -group_path_count 5
  report_checks -path_delay min -scenes fast -group_path_count 5
  write_metrics $metrics $out/groute_metrics.txt

  write_db $out/groute.odb
  write_def $out/groute.def
  write_guides $out/groute.guide
  if {$overflow > 0} {
    error "global route: $overflow overflow left; see $out/congestion.rpt"
  }

} else {

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  read_guides $out/groute.guide
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  set antenna_violations [check_antennas -report_file $out/antenna.rpt]
  dict set metrics antenna_violations $antenna_violations

  # --------------------------------------------------------------------------
  # Timing on extracted wires
  # --------------------------------------------------------------------------

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/routed.spef
  read_spef $out/routed.spef
  record_slack metrics routed
  record_port_clocks metrics $clk_period
  record_cells metrics
  report_checks -path_delay max -scenes slow -group_path_count 5
  report_checks -path_delay min -scenes fast -group_path_count 5
  write_metrics $metrics $out/route_metrics.txt

  write_db $out/routed.odb
  write_def $out/routed.def
}
