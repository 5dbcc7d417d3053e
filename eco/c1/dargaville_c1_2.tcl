# ============================================================================
# dargaville_c1_2.tcl
# Top C1 ECO, round 2: wires clear of the C1 partition
# ============================================================================
# ECO_INPUT_DB and ECO_INPUT_SPEF name round 1's results, ECO_OUTPUT the
# stem of this round's, and ECO_REROUTE_LIST the nets that
# eco/partition_overlaps.py found meeting the C1 partition's metal.
#
# The top's wires may enter a partition's outline by the 200 nm left open at
# its pin edges. Round 1 kept every wire of the C0 top that it did not
# change, and the partition's round routed nets of its own again near its
# east pin field, so a top wire could now touch partition metal, as it did
# at B0. This round takes the wires off those nets and routes them again
# against the C1 partition's abstract. No cell changes.

set start_db   $::env(ECO_INPUT_DB)
set start_spef $::env(ECO_INPUT_SPEF)
set result     $::env(ECO_OUTPUT)
source flow/top/setup.tcl
source flow/common/report_paths.tcl
source eco/eco_edits.tcl
source $::env(LAYOUT_TOOL_OPTIONS)
read_db $start_db

set ::clock_tree_built 1
read_top_constraints $::env(CLK_PERIOD)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set_wire_rc -clock -layer M5
estimate_from_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/top/stage_report.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}

proc record_top_slack {metrics_name label} {
  upvar 1 $metrics_name metrics
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      dict set metrics ${side}_${label}_${corner}_ps [corner_slack $corner $delay]
    }
  }
}

set metrics [dict create]
record_top_slack metrics start

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Each net loses its wires. The partition shape that it met is blocked for
# the top's router while it routes, bloated by 40 nm: the router otherwise
# takes the same track and leaves the few nanometres of overlap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set before [layout_snapshot $block]
set reroute {}
set keepouts {}
set handle [open $::env(ECO_REROUTE_LIST)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer_name box
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "round 2: no net $name"
  }
  lappend reroute $net
  lassign $box x1 y1 x2 y2
  set bloat 0.04
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round(($x1 - $bloat) * $dbu)}] [expr {round(($y1 - $bloat) * $dbu)}] \
    [expr {round(($x2 + $bloat) * $dbu)}] [expr {round(($y2 + $bloat) * $dbu)}]]
  puts "round 2: route again $line"
}
close $handle

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -start_incremental
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $result.congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result.drc.rpt -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
set antenna_violations [check_antennas -report_file $result.antenna.rpt]
drt::check_drc -output_file $result.final_drc.rpt

write_db $result.odb
write_def $result.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $result.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result.spef
foreach corner {slow fast} {
  read_spef -corner $corner $result.spef
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set changes [layout_changes $block $before]
dict set changes nets $reroute
record_top_slack metrics c1
dict set metrics antenna_violations $antenna_violations
record_changes metrics $changes [dict size [dict get $before cells]]
set handle [open $result.metrics.txt w]
puts $handle "# slack: worst, total negative, failing endpoints"
dict for {name value} $metrics {
  puts $handle [format "%-32s %s" $name $value]
}
close $handle
write_change_list $changes $before $result.changes.txt
report_stage_figures $result.stage.txt

puts "\nWorst paths at $::env(CLK_PERIOD) ps"
report_checks -path_delay max -scenes slow -group_path_count 12 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after round 2"
}
