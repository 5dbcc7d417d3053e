# ============================================================================
# dargaville_c1_1.tcl
# Top C1 counter-write ECO, round 1
# ============================================================================
# ECO_INPUT_DB and ECO_INPUT_SPEF name the routed C0 top and its extracted
# wires, ECO_OUTPUT the stem of this round's results. The partitions are
# timed by the C1 partition's views, which the session's settings name.
# CLK_PERIOD is the C0 period in ps.

set start_db   $::env(ECO_INPUT_DB)
set start_spef $::env(ECO_INPUT_SPEF)
set result     $::env(ECO_OUTPUT)
source flow/top/setup.tcl
source flow/common/report_paths.tcl
source eco/eco_edits.tcl
source eco/c1/counter_sum.tcl
source eco/c1/round.tcl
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

set ::corners {slow fast}
foreach corner $::corners {
  read_spef -corner $corner $start_spef
}

# Worst slack, total negative slack and failing endpoints of every path
# group, at each corner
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
puts "\nRouted C0 top at $::env(CLK_PERIOD) ps"
report_checks -path_delay max -scenes slow -group_path_count 12 -format end

set block [ord::get_db_block]
remove_fillers
set before [layout_snapshot $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Entry pins of the write data
# ----------------------------------------------------------------------------
# access_wdata is a register with an inverted output only, so each bit's
# tree starts inverted

set counter_pattern {u_registers.g_counter\[[0-3]\].*_count\[*\]*/D}
set data {}
set bit_entries [dict create]
set bit_copies [dict create]
set bit_trees [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set register [$block findInst "u_bridge.access_wdata\\\[$bit\\\]\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "bit $bit: no access_wdata register"
  }
  set tree [signal_tree [[$register findITerm QN] getNet] 0]
  dict set bit_trees $bit $tree
  lappend data [tree_tap $tree 1]

  set d_pins {}
  foreach inst [$block getInsts] {
    if {[string match "u_registers.g_counter\\\[\[0-3\]\\\].*_count\\\[$bit\\\]*" [plain_name [$inst getName]]]} {
      lappend d_pins [$inst findITerm D]
    }
  }
  if {[llength $d_pins] != 8} {
    error "bit $bit: [llength $d_pins] counter registers, 8 expected"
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
# DROPS[a] is word 0x200 + a and REPORTS[a] word 0x210 + a, so access_address
# bits 1 and 0 pick the counter and bit 2 the kind. The increment registers
# have inverted outputs only: the selects work on the inverted values.

proc register_output {block name} {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "no register $name"
  }
  [$register findITerm QN] getNet
}

set address {}
set address_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  set inverted [register_output $block "u_bridge.access_address\\\[$bit\\\]\$_DFF_P_"]
  lappend address_n $inverted
  lappend address [inverter $inverted]
}
lassign $address a0 a1 a2
lassign $address_n a0_n a1_n a2_n

proc select_four {a0 a0_n a1 a1_n nets} {
  set low [mux_gate $a0 $a0_n [lindex $nets 1] [lindex $nets 0]]
  set high [mux_gate $a0 $a0_n [lindex $nets 3] [lindex $nets 2]]
  mux_gate $a1 $a1_n $high $low
}

set drops_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  set nets {}
  for {set counter 0} {$counter < 4} {incr counter} {
    set index [expr {3 * $counter + $bit}]
    lappend nets [register_output $block "u_registers.drop_increment\\\[$index\\\]\$_SDFF_PP0_"]
  }
  lappend drops_n [select_four $a0 $a0_n $a1 $a1_n $nets]
}
set nets {}
for {set counter 0} {$counter < 4} {incr counter} {
  lappend nets [register_output $block "u_registers.report_increment\\\[$counter\\\]\$_SDFF_PP0_"]
}
set report_n [select_four $a0 $a0_n $a1 $a1_n $nets]

# A report adds 1 on bit 0; a drops count on bits 2 to 0
set increment [list \
  [inverter [mux_gate $a2 $a2_n $report_n [lindex $drops_n 0]]] \
  [eco_cell NOR2x1_ASAP7_75t_R [list A $a2 B [lindex $drops_n 1]]] \
  [eco_cell NOR2x1_ASAP7_75t_R [list A $a2 B [lindex $drops_n 2]]]]

# ----------------------------------------------------------------------------
# Sum and its connection
# ----------------------------------------------------------------------------

# Bits 2 to 0 add the increment; the carry out of bit 2 then increments
# bits 31 to 3
lassign $data w0 w1 w2
lassign $increment i0 i1 i2
set low_sums [dict create]
dict set low_sums 0 [list [xor_gate $w0 $i0] NULL]
set carry [and_gate [list $w0 $i0]]
foreach bit {1 2} w [list $w1 $w2] i [list $i1 $i2] {
  set half [xor_gate $w $i]
  dict set low_sums $bit [list [xor_gate $half $carry] NULL]
  set carry [eco_cell MAJx2_ASAP7_75t_R [list A $w B $i C $carry]]
}
set polarities [entry_polarities $bit_entries $bit_copies $bit_trees]
foreach bit {0 1 2} {
  if {[lsearch [dict get $polarities $bit] 0] >= 0} {
    error "bit $bit: an inverted sum is needed"
  }
}
set sums [dict merge $low_sums [select_sum $data 3 $carry $polarities]]
connect_sums $bit_entries $bit_copies $bit_trees $sums
place_new_cells
puts "\nC1 logic: [llength $::eco_new_insts] cells"
dict set metrics c1_cells_inserted [llength $::eco_new_insts]

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

set ::eco_top_layer M7
set ::eco_setup_margin 0
set ::eco_record_slack record_top_slack
set antenna_violations [eco_repair_and_route $block $before $result metrics]

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------
# As the C0 top: decaps first, in each flavour, then fill cells

set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect
drt::check_drc -output_file $result.final_drc.rpt

write_db $result.odb
write_def $result.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $result.v

dict set metrics start_cells_off_place [report_moved $block $before "written"]
set changes [layout_changes $block $before]
record_top_slack metrics c1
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
report_checks -path_delay max -scenes slow -through [get_nets c1_net_*]
report_checks -path_delay min -scenes fast -through [get_nets c1_net_*]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the ECO"
}
