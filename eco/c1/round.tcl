# ============================================================================
# round.tcl
# Connection, repair and routing of a C1 round
# ============================================================================

# ----------------------------------------------------------------------------
# Entry pins
# ----------------------------------------------------------------------------

proc report_entries {bit_entries bit_copies file_name} {
  set handle [open $file_name w]
  puts $handle "# write data entry pins of the counter load logic, written by the C1 round"
  dict for {bit entries} $bit_entries {
    foreach entry $entries {
      lassign $entry iterm polarity
      puts $handle [format "%-3d entry %-60s %-24s %s" $bit \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [master_name [$iterm getInst]] \
        [expr {$polarity ? "true" : "inverted"}]]
    }
    foreach copy [dict get $bit_copies $bit] {
      lassign $copy iterm shared
      puts $handle [format "%-3d copy  %-60s %-24s of %s" $bit \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [master_name $shared] [$shared getName]]
    }
  }
  close $handle
}

# The polarities of the sum that each bit needs
proc entry_polarities {bit_entries bit_copies bit_trees} {
  set polarities [dict create]
  dict for {bit entries} $bit_entries {
    set wanted {}
    foreach entry $entries {
      lappend wanted [lindex $entry 1]
    }
    set tree [dict get $bit_trees $bit]
    foreach copy [dict get $bit_copies $bit] {
      foreach iterm [input_iterms [lindex $copy 1]] {
        set name [[$iterm getNet] getName]
        if {[dict exists $tree $name]} {
          lappend wanted [lindex [dict get $tree $name] 1]
        }
      }
    }
    dict set polarities $bit [lsort -unique $wanted]
  }
  return $polarities
}

proc sum_net {sums bit polarity} {
  lassign [dict get $sums $bit] true_sum inverted_sum
  expr {$polarity ? $true_sum : $inverted_sum}
}

# Entry pins move to the sum. A cell shared with other registers is copied
# with the sum on its data input, and the copy drives the counter pins.
proc connect_sums {bit_entries bit_copies bit_trees sums} {
  dict for {bit entries} $bit_entries {
    foreach entry $entries {
      lassign $entry iterm polarity
      $iterm disconnect
      $iterm connect [sum_net $sums $bit $polarity]
    }
    set tree [dict get $bit_trees $bit]
    set copy_of [dict create]
    foreach copy [dict get $bit_copies $bit] {
      lassign $copy iterm shared
      set name [$shared getName]
      if {![dict exists $copy_of $name]} {
        set inputs {}
        foreach input [input_iterms $shared] {
          set net [$input getNet]
          if {[dict exists $tree [$net getName]]} {
            set net [sum_net $sums $bit [lindex [dict get $tree [$net getName]] 1]]
          }
          lappend inputs [[$input getMTerm] getName] $net
        }
        set out_pin [[[output_iterm $shared] getMTerm] getName]
        dict set copy_of $name [eco_cell [master_name $shared] $inputs $out_pin]
      }
      $iterm disconnect
      $iterm connect [dict get $copy_of $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Increment
# ----------------------------------------------------------------------------

# The blocks whose cells drive a net, looking through cells that repair
# made, which carry no block name; a port counts as the block "port"
proc origin_blocks {net {depth 0}} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return port
  }
  set name [plain_name [$driver getName]]
  set dot [string first . $name]
  if {$dot > 0} {
    return [string range $name 0 [expr {$dot - 1}]]
  }
  if {$depth > 20} {
    error "$name: no block found behind the repair cells"
  }
  set blocks {}
  foreach iterm [input_iterms $driver] {
    lappend blocks {*}[origin_blocks [$iterm getNet] [expr {$depth + 1}]]
  }
  lsort -unique $blocks
}

# The event of a counter: the inputs of its clock gate's enable OR that come
# from outside the counter's own block
proc gate_event {gate own_block} {
  if {$gate eq "NULL"} {
    error "no clock gate of the counter"
  }
  set enable [[$gate findITerm ENA] getNet]
  set driver [net_driver $enable]
  if {$driver eq "NULL" || ![regexp {^OR[2-5]x} [master_name $driver]]} {
    error "[$gate getName]: the enable is not an OR of write, reset and event"
  }
  set event_nets {}
  foreach iterm [input_iterms $driver] {
    set blocks [origin_blocks [$iterm getNet]]
    set foreign [lsearch -all -inline -not -regexp $blocks "^(${own_block}|port)\$"]
    if {$foreign eq {}} {
      continue
    }
    if {[llength $foreign] != [llength $blocks]} {
      error "[$gate getName]: [[$iterm getNet] getName] mixes the event with $blocks"
    }
    lappend event_nets [$iterm getNet]
  }
  if {$event_nets eq {}} {
    error "[$gate getName]: no event input at [$driver getName]"
  }
  puts "[$gate getName]: event [join [lmap net $event_nets {$net getName}] { | }]"
  if {[llength $event_nets] == 1} {
    return [lindex $event_nets 0]
  }
  set masters {2 OR2x2_ASAP7_75t_R 3 OR3x1_ASAP7_75t_R 4 OR4x1_ASAP7_75t_R}
  set inputs {}
  foreach pin {A B C D} net $event_nets {
    if {$net ne ""} {
      lappend inputs $pin $net
    }
  }
  eco_cell [dict get $masters [llength $event_nets]] $inputs
}

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Legalizes what changed since the start, holding every cell that the round
# has not touched, then routes again the nets that changed since the given
# snapshot and extracts the wires
proc route_changes {block before since result} {
  report_moved $block $before "before legalization"
  legalize_changed $block $before
  check_placement
  report_moved $block $before "after legalization"
  set changes [layout_changes $block $since]
  foreach net [dict get $changes nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $result.congestion.rpt
  global_connect
  detailed_route -bottom_routing_layer M2 -top_routing_layer $::eco_top_layer \
    -output_drc $result.drc.rpt -verbose 1
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $result.spef
  foreach corner $::corners {
    read_spef -corner $corner $result.spef
  }
  return $changes
}

# Start cells that the round has not changed are held against sizing
proc hold_start_cells {block before} {
  set was [dict get $before cells]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $was $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

# Unchanged cells that left their place; sign-off's frozen placement
# allows none
proc report_moved {block before label} {
  set was [dict get $before cells]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $was $name]} {
      continue
    }
    lassign [dict get $was $name] old_master old_location old_orient
    if {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient} {
      lappend moved "$name [master_name $inst] $old_location -> [$inst getLocation] [$inst getPlacementStatus]"
    }
  }
  puts "C1 round, $label: [llength $moved] start cells off their place"
  foreach line $moved {
    puts "  $line"
  }
  return [llength $moved]
}

# Timing of the changed paths on placement estimates, for the record
proc report_estimate {label} {
  puts "\n$label"
  report_checks -path_delay max -scenes slow -through [get_nets c1_net_*] -group_path_count 3 -format end
  report_checks -path_delay min -scenes fast -through [get_nets c1_net_*] -group_path_count 3 -format end
  report_checks -path_delay max -scenes slow -through [get_nets c1_net_*] -fields {slew cap fanout}
}

# Routes the new logic, then repairs setup and hold where the change broke
# them and routes again
proc eco_repair_and_route {block before result metrics_name} {
  upvar 1 $metrics_name metrics
  estimate_parasitics -placement
  report_estimate "C1 logic placed, before legalization"
  if {[info exists ::env(ECO_STOP)]} {
    exit
  }

  set changes [route_changes $block $before $before $result]
  $::eco_record_slack metrics routed
  puts "\nC1 logic routed"
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end

  # Hold is repaired only where the routed change broke it
  set setup_short [expr {[worst_slack_ps slow max] < $::eco_setup_margin}]
  set hold_short [expr {[worst_slack_ps fast min] < 0}]
  if {$setup_short || $hold_short} {
    set since [layout_snapshot $block]
    global_route -start_incremental
    set_opt_config {*}$::eco_opt_config

    # Threshold swaps first: they keep each cell's footprint and place
    repair_timing -setup -setup_margin $::eco_setup_margin -sequence vt_swap

    # Sizes and buffers for the new cells alone, so that no start cell grows
    # into a neighbour's site
    set held [hold_start_cells $block $before]
    repair_timing -setup -setup_margin $::eco_setup_margin \
      -skip_pin_swap -skip_last_gasp {*}$::eco_setup_options
    if {$hold_short} {
      unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
      repair_timing -hold -hold_margin -0.001 {*}$::eco_hold_options
    }
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    if {[report_moved $block $before "after repair"] > 0} {
      error "the repair moved start cells"
    }
    route_changes $block $before $since $result
    puts "\nC1 logic repaired and routed"
  }

  set antenna_violations [check_antennas -report_file $result.antenna.rpt]
  if {$antenna_violations > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::eco_top_layer \
      -output_drc $result.drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $result.antenna.rpt]
  }
  dict set metrics antenna_violations $antenna_violations
  return $antenna_violations
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Fill, supplies, the database and its views, and the round's figures
proc write_round {block before result metrics_name} {
  upvar 1 $metrics_name metrics
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement

  write_db $result.odb
  write_def $result.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $result.v

  dict set metrics start_cells_off_place [report_moved $block $before "written"]
  set changes [layout_changes $block $before]
  record_slack metrics c1
  record_cells metrics
  record_changes metrics $changes [dict size [dict get $before cells]]
  dict set metrics c1_cells_inserted [llength $::eco_new_insts]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -through [get_nets c1_net_*]
  report_checks -path_delay min -scenes fast -through [get_nets c1_net_*]
  write_metrics $metrics $result.metrics.txt
  write_change_list $changes $before $result.changes.txt
}
