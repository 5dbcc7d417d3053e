# ============================================================================
# backend_reports.tcl
# Slack by corner, port register clocks, cells and Vt
# ============================================================================

# Worst setup and hold slack and setup TNS of each corner, in ps, into the
# metrics dict under the given label
proc record_slack {metrics_name label} {
  upvar 1 $metrics_name metrics
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side delay} {setup max hold min} {
      set worst 1e30
      set total 0.0
      foreach path_end [find_timing_paths -path_delay $delay -scenes $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [$path_end slack]
        set total [expr {$total + $slack}]
      }
      set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
      if {$path_end ne {}} {
        set worst [$path_end slack]
      }
      dict set metrics ${side}_${label}_${corner}_ps [format %.1f [expr {$worst * 1e12}]]
      dict set metrics ${side}_tns_${label}_${corner}_ps [format %.1f [expr {$total * 1e12}]]
    }
  }
}

# Endpoints and cells on the paths that miss setup at the loaded period
proc failing_setup {} {
  set ends 0
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
    incr ends
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {[string first / $name] >= 0} {
        dict set cells [file dirname [string map {\\/ |} $name]] 1
      }
    }
  }
  return [list $ends [dict size $cells]]
}

# Clock pins of the registers that input ports feed or output ports read.
# Clock, scan enable and test mode reach every flop and are left out.
proc port_register_clock_pins {} {
  set register_clock [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
      continue
    }
    dict set register_clock [get_full_name $cell] $pin
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $inst]} {
      dict set found $inst [dict get $register_clock $inst]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock $inst]} {
      dict set found $inst [dict get $register_clock $inst]
    }
  }
  return [dict values $found]
}

# Rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# Insertion delay and spread of the port registers' clock at each corner,
# against the sign-off bound of 5% of the period or 30 ps around the mean
proc record_port_clocks {metrics_name period} {
  upvar 1 $metrics_name metrics
  set pins [port_register_clock_pins]
  set bound [expr {max(0.05 * $period, 30.0)}]
  dict set metrics port_registers [llength $pins]
  dict set metrics port_skew_bound_ps [format %.1f $bound]
  set status pass
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [list [clock_arrival $pin $corner] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach item $arrivals {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set spread [expr {max($mean - $early, $late - $mean)}]
    dict set metrics port_clock_mean_${corner}_ps [format %.1f $mean]
    dict set metrics port_clock_min_${corner}_ps [format %.1f $early]
    dict set metrics port_clock_max_${corner}_ps [format %.1f $late]
    dict set metrics port_clock_offset_${corner}_ps [format %.1f $spread]
    puts [format "port registers, %s: mean %.1f ps, earliest %.1f (%s), latest %.1f (%s)" \
      $corner $mean $early $early_pin $late $late_pin]
    if {$spread > $bound} {
      set status fail
    }
  }
  dict set metrics port_clock_check $status
}

# Cell count by Vt, cell area and utilization of the core
proc record_cells {metrics_name} {
  upvar 1 $metrics_name metrics
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name - flavour] && ![string match TAPCELL* $name]} {
      dict incr counts $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  dict set metrics cells $cells
  dict set metrics slvt_pct [format %.2f [expr {100.0 * [dict get $counts SL] / $cells}]]
  dict set metrics lvt_pct [format %.2f [expr {100.0 * [dict get $counts L] / $cells}]]
  dict set metrics cell_area_um2 [format %.1f $cell_area]
  dict set metrics utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc write_metrics {metrics file} {
  set handle [open $file w]
  dict for {key value} $metrics {
    puts $handle [format "%-32s %s" $key $value]
  }
  close $handle
}
