# ============================================================================
# stage_report.tcl
# Top figures after each back-end stage
# ============================================================================

source flow/top/clock_report.tcl

# Worst slack, total negative slack and failing endpoints of one corner
proc corner_slack {corner delay} {
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -scenes $corner -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set slack [expr {[$path_end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list [format %.1f $worst] [format %.1f $total] $failing
}

proc report_stage_figures {file_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set metrics [dict create]

  # Cells and Vt
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master - flavour]} {
      dict incr counts $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  dict set metrics cells $cells
  foreach {flavour label} {L lvt R rvt SL slvt} {
    dict set metrics ${label}_pct [format %.2f [expr {100.0 * [dict get $counts $flavour] / $cells}]]
  }

  # Channels between the partitions and the die edges
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "telemetry_pipe"} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    }
  }
  set boxes [lsort -real -index 1 $boxes]
  set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set channels [list [lindex $boxes 0 1]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend channels [expr {[lindex $boxes $index 1] - [lindex $boxes [expr {$index - 1}] 3]}]
  }
  lappend channels [expr {$die_top - [lindex $boxes end 3]}]
  set west [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 0 }]]
  dict set metrics channel_west_um [format %.3f $west]
  dict set metrics channels_south_to_north_um [lmap width $channels { format %.3f $width }]
  dict set metrics channel_max_um [format %.3f [tcl::mathfunc::max $west {*}$channels]]

  # Setup at both periods, hold at the A0 period, each corner
  set corners [lmap scene [sta::corners] { $scene name }]
  foreach {label period} {b0 888.9 a0 925.9} {
    read_top_constraints $period
    set_propagated_clock [all_clocks]
    foreach corner $corners {
      lassign [corner_slack $corner max] worst total failing
      dict set metrics setup_${label}_${corner}_ps "$worst $total $failing"
    }
  }
  foreach corner $corners {
    lassign [corner_slack $corner min] worst total failing
    dict set metrics hold_${corner}_ps "$worst $total $failing"
  }
  report_clock_figures metrics

  # Slowest edge at register, SRAM and partition clock pins
  foreach kind {register macro} {
    set worst 0.0
    set worst_pin ""
    foreach inst [$block getInsts] {
      set is_macro [[$inst getMaster] isBlock]
      if {($kind eq "macro") != $is_macro} continue
      foreach name {CLK clk} {
        set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$name"]
        if {[llength $pin] != 1} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
    dict set metrics clock_slew_${kind}_ps [format "%.1f %s" $worst $worst_pin]
  }

  set handle [open $file_name w]
  puts $handle "# setup and hold: worst slack, total negative slack, failing endpoints"
  puts $handle "# insertion: lowest, mean and highest arrival at the port registers"
  dict for {name value} $metrics {
    puts $handle [format "%-30s %s" $name $value]
  }
  close $handle

  # Endpoints that miss the B0 period, for the ECO
  read_top_constraints 888.9
  set_propagated_clock [all_clocks]
  puts "\nEndpoint families failing at 888.9 ps"
  report_path_families 40
  read_top_constraints $::env(CLK_PERIOD)
  set_propagated_clock [all_clocks]
}
