# ============================================================================
# route.tcl
# Top global route with repair, then detailed route
# ============================================================================

source flow/top/setup.tcl
source flow/common/report_paths.tcl
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
  read_db $build_dir/cts.odb
} else {
  read_db $build_dir/groute.odb
}
set ::clock_tree_built 1
read_top_constraints $::env(CLK_PERIOD)
set_propagated_clock [all_clocks]

# Signals stop at M7; M8 and M9 carry only the supply mesh
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5
source flow/top/stage_report.tcl

if {$step eq "global"} {

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------

  # M2 and M3 lose a third of their room to cell pins and the rails' vias;
  # the upper layers keep most of theirs for the crossbar's record buses
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20
  global_route -congestion_report_file $build_dir/congestion.rpt -verbose

  # --------------------------------------------------------------------------
  # Repair on global routes
  # --------------------------------------------------------------------------

  estimate_parasitics -global_routing
  puts "\nAfter global route, before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 20
  repair_timing -hold -hold_margin 3 -max_buffer_percent 50
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt
  check_placement
  global_connect

  estimate_parasitics -global_routing
  check_antennas
  write_db $build_dir/groute.odb
  write_def $build_dir/groute.def
  report_stage_figures $build_dir/groute_metrics.txt

} else {

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/route_drc.rpt -verbose 1
  check_antennas

  write_db $build_dir/route.odb
  write_def $build_dir/route.def

  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_stage_figures $build_dir/route_metrics.txt
}
