# ============================================================================
# telemetry_pipe_c1_1.tcl
# Partition C1 counter-write ECO, round 1
# ============================================================================
# ECO_INPUT_DB and ECO_INPUT_SPEF name the routed C0 database and its
# extracted wires, ECO_OUTPUT the stem of this round's results. CLK_PERIOD
# is the C0 period in ps.

set start_db   $::env(ECO_INPUT_DB)
set start_spef $::env(ECO_INPUT_SPEF)
set result     $::env(ECO_OUTPUT)
source flow/pipe/corners.tcl
source flow/pipe/backend_reports.tcl
source eco/eco_edits.tcl
source eco/c1/counter_sum.tcl
source eco/c1/round.tcl
source $::env(LAYOUT_TOOL_OPTIONS)
read_db $start_db

set clk_period $::env(CLK_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_from_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20

foreach corner $corners {
  read_spef -corner $corner $start_spef
}

set metrics [dict create]
record_slack metrics start
record_cells metrics
puts "\nRouted C0 partition at $clk_period ps"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

set block [ord::get_db_block]
remove_fillers
set before [layout_snapshot $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Entry pins of the write data
# ----------------------------------------------------------------------------

set counter_pattern {u_config.g_counter\[[0-5]\].count\[*\]*/D}
set data {}
set bit_entries [dict create]
set bit_copies [dict create]
set bit_trees [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set root [[$block findBTerm "config_wdata\[$bit\]"] getNet]
  set tree [signal_tree $root]
  dict set bit_trees $bit $tree
  lappend data [tree_tap $tree 1]

  set d_pins {}
  foreach inst [$block getInsts] {
    if {[string match "u_config.g_counter\\\[\[0-5\]\\\].count\\\[$bit\\\]*" [plain_name [$inst getName]]]} {
      lappend d_pins [$inst findITerm D]
    }
  }
  if {[llength $d_pins] != 6} {
    error "bit $bit: [llength $d_pins] counter registers, 6 expected"
  }
  lassign [write_data_entries $d_pins $tree $counter_pattern] entries copies
  if {[llength $entries] + [llength $copies] == 0} {
    error "bit $bit: the write data enters no counter load logic"
  }
  dict set bit_entries $bit $entries
  dict set bit_copies $bit $copies
}
report_entries $bit_entries $bit_copies $result.entries.txt

# ----------------------------------------------------------------------------
# Increment of the addressed counter
# ----------------------------------------------------------------------------
# Each counter's clock gate enable is an OR of its write, its reset and its
# event. The inputs that come from outside the configuration block are the
# event.

set events {}
for {set k 0} {$k < 6} {incr k} {
  set gate [$block findInst "u_config.g_counter\\\[$k\\\].u_gate.gate_cell"]
  lappend events [gate_event $gate u_config]
}

set address {}
set address_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  set tree [signal_tree [[$block findBTerm "config_addr\[$bit\]"] getNet]]
  set true_net [tree_tap $tree 1]
  lappend address $true_net
  lappend address_n [inverter $true_net]
}

# config_addr[2:0] selects counter 0 to 5; a write reaches counter k only
# with config_addr 0x10 + k, so the codes 6 and 7 are never used
lassign $address a0 a1 a2
lassign $address_n a0_n a1_n a2_n
set pair_01 [mux_gate $a0 $a0_n [lindex $events 1] [lindex $events 0]]
set pair_23 [mux_gate $a0 $a0_n [lindex $events 3] [lindex $events 2]]
set pair_45 [mux_gate $a0 $a0_n [lindex $events 5] [lindex $events 4]]
set low_four [mux_gate $a1 $a1_n $pair_23 $pair_01]
set increment [mux_gate $a2 $a2_n $pair_45 $low_four]

# ----------------------------------------------------------------------------
# Sum and its connection
# ----------------------------------------------------------------------------

# The write data nets end at the ports' delay cells, which would not carry
# the sum's loads
set sums [select_sum [buffered $data] 0 $increment [entry_polarities $bit_entries $bit_copies $bit_trees]]
connect_sums $bit_entries $bit_copies $bit_trees $sums
place_new_cells
puts "\nC1 logic: [llength $::eco_new_insts] cells"
dict set metrics c1_cells_inserted [llength $::eco_new_insts]

# ----------------------------------------------------------------------------
# Repair, routing and results
# ----------------------------------------------------------------------------
# The round keeps 10 ps of setup margin in the partition, so that each of
# the four instances keeps slack in the top's flat timing.

set ::eco_top_layer M6
set ::eco_record_slack record_slack
set ::eco_setup_margin 10
set antenna_violations [eco_repair_and_route $block $before $result metrics]
write_round $block $before $result metrics
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO"
}
