# ============================================================================
# eco.tcl
# Hold repair on the routed partition
# ============================================================================

set out $::env(PIPE_DIR)
source flow/pipe/corners.tcl
source flow/pipe/backend_reports.tcl
source $::env(LAYOUT_TOOL_OPTIONS)
read_db $out/routed.odb

set clk_period $::env(PIPE_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $::env(PIPE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M6 -clock M2-M6

set block [ord::get_db_block]
set metrics [dict create]
read_spef $out/routed.spef
record_slack metrics routed

# ----------------------------------------------------------------------------
# Repair on the extracted wires
# ----------------------------------------------------------------------------
# Hold is repaired to the flow's margin on the routed wires. A routed wire
# can come out shorter than global routing planned it: D0's first scan flop
# of chain 3, behind its port buffer, read +10.0 ps after repair on global
# routes, +3.1 ps routed and -0.2 ps at sign-off.

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# D0 repaired every endpoint here and padded 409 that met the margin; from
# E0 on, PIPE_HOLD_MISSED_ONLY=1 repairs only those that miss it
set hold_options {}
if {[info exists ::env(PIPE_HOLD_MISSED_ONLY)] && $::env(PIPE_HOLD_MISSED_ONLY) eq "1"} {
  set hold_options $::eco_hold_options
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(PIPE_ECO_HOLD_MARGIN) -max_buffer_percent 5 {*}$hold_options
detailed_placement
check_placement

# Nets of every added, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "ECO: $added cells added, [dict size $touched] nets to route again"
dict set metrics eco_cells_added $added
dict set metrics eco_nets_rerouted [dict size $touched]
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
global_connect

detailed_route -output_drc $out/eco_drc.rpt -verbose 1
dict set metrics antenna_violations [check_antennas -report_file $out/eco_antenna.rpt]

# ----------------------------------------------------------------------------
# Timing on extracted wires and results
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
record_slack metrics eco
record_cells metrics
report_checks -path_delay min -scenes fast -group_path_count 5
write_metrics $metrics $out/eco_metrics.txt

write_db $out/eco.odb
write_def $out/eco.def
