# ============================================================================
# report_paths.tcl
# Worst paths by register family, with logic depth
# ============================================================================

# Start point and logic depth of a path. The start is the clock pin of the
# launching register or macro (the last clock pin, behind any clock gate), or
# the input port; the depth counts the cells after the launching one.
proc path_start_depth {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start_index 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[regexp {/(CLK|clk)$} [get_full_name [lindex $pins $index]]]} {
      set start_index $index
    }
  }
  set start [lindex $pins $start_index]
  set depth 0
  foreach pin [lrange $pins [expr {$start_index + 1}] end] {
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr depth
    }
  }
  if {[string first / [get_full_name $start]] >= 0} {
    incr depth -1
  }
  return [list [get_full_name $start] $depth]
}

# Register or macro pin family of an end or start point: bit indexes,
# generate indexes and synthesis suffixes dropped
proc path_family {name} {
  regsub -all {\\} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  regsub {/[A-Za-z_]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

# One line for each endpoint family, worst first
proc report_path_families {count} {
  set worst {}
  foreach path_end [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set end_pin [$path_end pin]
    set family [path_family [get_full_name $end_pin]]
    if {[dict exists $worst $family]} {
      continue
    }
    lassign [path_start_depth $path_end] start depth
    dict set worst $family [list [expr {[$path_end slack] * 1e12}] $start [get_full_name $end_pin] $depth]
  }
  puts [format "%-44s %9s %6s  %s" "Endpoint family" "Slack ps" "Depth" "Worst path"]
  set shown 0
  foreach family [dict keys $worst] {
    lassign [dict get $worst $family] slack start end depth
    puts [format "%-44s %9.1f %6d  %s -> %s" $family $slack $depth $start $end]
    if {[incr shown] >= $count} {
      break
    }
  }
}

# The worst path into the pins that match a pattern
proc report_stage {label pins} {
  set pin_list [get_pins -quiet $pins]
  if {$pin_list eq {}} {
    puts [format "%-28s no pin matches %s" $label $pins]
    return
  }
  set path_end [lindex [find_timing_paths -to $pin_list -group_path_count 1] 0]
  if {$path_end eq {}} {
    puts [format "%-28s no timed path" $label]
    return
  }
  lassign [path_start_depth $path_end] start depth
  puts [format "%-28s %9.1f %6d  %s -> %s" $label [expr {[$path_end slack] * 1e12}] $depth \
    $start [get_full_name [$path_end pin]]]
}
