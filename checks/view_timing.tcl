# ============================================================================
# view_timing.tcl
# Partition port slacks, netlist against timing view
# ============================================================================
# A report, not a check. VIEW_MODE = netlist times the partition's final
# netlist on sign-off's extraction; VIEW_MODE = view times its Liberty view
# as the one cell of a wrapper. Both read the same constraints at one corner
# (slow for setup, fast for hold) and write the worst slack of each port
# group to VIEW_TABLE.

proc fail {message} {
  puts "FAIL report-view-timing: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {VIEW_MODE VIEW_CORNER VIEW_PERIOD VIEW_SDC VIEW_TABLE CORNER_LIBS MACRO_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
switch -- $mode {
  netlist { set level_inputs {PIPE_NETLIST PIPE_SPEF} }
  view    { set level_inputs {PIPE_VIEW VIEW_WRAPPER} }
  default { fail "VIEW_MODE is '$mode', not netlist or view" }
}
switch -- $corner {
  slow    { set side max; set check setup }
  fast    { set side min; set check hold }
  default { fail "VIEW_CORNER is '$corner', not slow or fast" }
}
foreach name $level_inputs {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
if {![string is double -strict $::env(VIEW_PERIOD)]} {
  fail "VIEW_PERIOD is '$::env(VIEW_PERIOD)', not a number"
}

set files [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(VIEW_SDC)]
if {$mode eq "netlist"} {
  lappend files $::env(PIPE_NETLIST) $::env(PIPE_SPEF)
} else {
  lappend files $::env(PIPE_VIEW)
}
foreach file $files {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# A port joins the first group of its direction that matches its name. The
# clock and the test inputs held by case analysis join none.

set groups {
  pipe_*            input  {pipe_*}
  timestamp         input  {timestamp*}
  record_in_*       input  {record_in_*}
  record_in_ready   output {record_in_ready}
  record_out_*      output {record_out_*}
  score_*           output {score_*}
  config_*          input  {config_*}
  config_rdata/busy output {config_rdata* busy}
  rst_n             input  {rst_n}
  scan_in           input  {scan_in*}
  scan_out          output {scan_out*}
}
set ungrouped {clk scan_en test_mode}

proc port_group {port} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach {group group_direction patterns} $::groups {
    if {$direction ne $group_direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Worst slack of each group on the constraints now read, {group {ports slack}}
# with slack "untimed" where no path of the group is constrained
proc group_slacks {} {
  set worst {}
  foreach {group direction patterns} $::groups {
    dict set worst $group [list 0 untimed]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::ungrouped} continue
    set group [port_group $port]
    if {$group eq ""} {
      fail "port $name belongs to no group"
    }
    set slack [get_property $port slack_$::side]
    if {$slack ne "INF" && ![string is double -strict $slack]} {
      fail "slack_$::side of $name is '$slack'"
    }
    lassign [dict get $worst $group] count least
    incr count
    if {$slack ne "INF" && ($least eq "untimed" || $slack < $least)} {
      set least $slack
    }
    dict set worst $group [list $count $least]
  }
  dict for {group figures} $worst {
    if {[lindex $figures 0] == 0} {
      fail "no port of group $group"
    }
  }
  return $worst
}

proc worst_path_slack {} {
  sta::redirect_string_begin
  report_worst_slack -$::side -digits 4
  set text [string trim [sta::redirect_string_end]]
  if {[regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)$} $text - value]} {
    return $value
  }
  if {[string match *INF $text]} {
    return untimed
  }
  fail "no worst slack in '$text'"
}

# Loaded drivers without parasitics, leaving out tie cells and unloaded nets
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
  }
  set drivers {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      fail "unparsed annotation line '$name'"
    }
    if {[get_pins -quiet $name] ne "" &&
        [string match TIE* [get_property [get_cells -of_objects $object] ref_name]]} continue
    set loads 0
    foreach net [get_nets -quiet -of_objects $object] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend drivers $name
    }
  }
  return $drivers
}

# The register that the constraints count the port delays from
proc reference_register {} {
  set words [at_mean_arrival clk]
  if {[dict exists $words -reference_pin]} {
    return [get_full_name [dict get $words -reference_pin]]
  }
  return none
}

proc read_constraints {tree_built} {
  if {[all_clocks] ne {}} {
    delete_clock [all_clocks]
  }
  set ::clock_tree_built $tree_built
  set ::clk_period $::env(VIEW_PERIOD)
  if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
    fail "$::env(VIEW_SDC) is not read: $message"
  }
  set_propagated_clock [all_clocks]
  # An empty list would set the SRAM's doubled derate on every cell
  if {[get_lib_cells -quiet */fakeram_256x64] eq ""} {
    fail "no SRAM view among MACRO_LIBS, so the constraints derate every cell as the SRAM"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  if {[catch {read_liberty $lib} message]} {
    fail "Liberty $lib is not read: $message"
  }
}

# ----------------------------------------------------------------------------
# Partition netlist on sign-off's extraction
# ----------------------------------------------------------------------------

if {$mode eq "netlist"} {
  if {[catch {read_verilog $::env(PIPE_NETLIST)} message]} {
    fail "netlist $::env(PIPE_NETLIST) is not read: $message"
  }
  if {[catch {link_design telemetry_pipe} message] || [get_cells -quiet *] eq ""} {
    fail "$::env(PIPE_NETLIST) does not link: $message"
  }
  if {[catch {read_spef $::env(PIPE_SPEF)} message]} {
    fail "$::env(PIPE_SPEF) is not read: $message"
  }
  set missing [unannotated_drivers]
  if {$missing ne ""} {
    fail "[llength $missing] loaded nets without parasitics from $::env(PIPE_SPEF), first [lindex $missing 0]"
  }

  # The view has no registers for the constraints' mean clock arrival, so
  # its port delays count from the clock edge at its clk pin. The netlist
  # is timed that way first, then as sign-off times it. The edge reading
  # goes first because a delay with a reference pin must not be replaced.
  read_constraints 0
  set edge_slacks [group_slacks]
  read_constraints 1
  set reference [reference_register]
  set slacks [group_slacks]
  set worst_path [worst_path_slack]
}

# ----------------------------------------------------------------------------
# Timing view as the cell of a wrapper
# ----------------------------------------------------------------------------

if {$mode eq "view"} {
  if {[catch {read_liberty $::env(PIPE_VIEW)} message]} {
    fail "view $::env(PIPE_VIEW) is not read: $message"
  }
  set view_pins [get_lib_pins -quiet */telemetry_pipe/*]
  if {$view_pins eq ""} {
    fail "no cell telemetry_pipe in $::env(PIPE_VIEW)"
  }

  # Every pin of the view comes out to a top port of its own name
  set ranges {}
  foreach pin $view_pins {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "view pin $name has direction $direction"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name - base index]} {
      dict lappend ranges $base $index
    } elseif {[regexp {^\w+$} $name]} {
      set base $name
      dict set ranges $base {}
    } else {
      fail "view pin name '$name' is not a plain name or bus bit"
    }
    dict set directions $base $direction
  }
  set handle [open $::env(VIEW_WRAPPER) w]
  puts $handle "module telemetry_pipe_view ([join [dict keys $ranges] {, }]);"
  dict for {base indices} $ranges {
    set direction [dict get $directions $base]
    if {$indices eq {}} {
      puts $handle "  $direction $base;"
    } else {
      puts $handle [format "  %s \[%d:%d\] %s;" $direction [tcl::mathfunc::max {*}$indices] \
                      [tcl::mathfunc::min {*}$indices] $base]
    }
  }
  puts $handle "  telemetry_pipe u_pipe ("
  puts $handle [join [lmap base [dict keys $ranges] {format "    .%s(%s)" $base $base}] ",\n"]
  puts $handle "  );"
  puts $handle "endmodule"
  close $handle

  if {[catch {read_verilog $::env(VIEW_WRAPPER)} message]} {
    fail "wrapper $::env(VIEW_WRAPPER) is not read: $message"
  }
  if {[catch {link_design telemetry_pipe_view} message] || [get_cells -quiet u_pipe] eq ""} {
    fail "wrapper $::env(VIEW_WRAPPER) does not link: $message"
  }

  read_constraints 1
  set reference [reference_register]
  if {$reference ne "none"} {
    fail "the wrapper has a register ($reference) for the port delays to count from"
  }
  set slacks [group_slacks]
  set edge_slacks $slacks
  set worst_path [worst_path_slack]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set timed_from [expr {$mode eq "netlist" ? "$::env(PIPE_NETLIST) $::env(PIPE_SPEF)" : $::env(PIPE_VIEW)}]
puts [format "VIEWS %s %s, %s slack, period %s ps, %s" $mode $corner $check $::env(VIEW_PERIOD) \
        [file tail $::env(VIEW_SDC)]]
puts "VIEWS $timed_from"
if {$reference eq "none"} {
  puts "VIEWS port delays count from the clock edge, with no register to refer to"
} else {
  puts "VIEWS port delays count from the clock arrival at $reference"
}
puts [format "VIEWS %-18s %6s %10s %10s" group ports slack "clk edge"]
set handle [open $::env(VIEW_TABLE) w]
puts $handle [join [list mode $mode $corner $check $reference] \t]
dict for {group figures} $slacks {
  lassign $figures count slack
  set edge_slack [lindex [dict get $edge_slacks $group] 1]
  puts $handle [join [list group $group $count $slack $edge_slack] \t]
  puts [format "VIEWS %-18s %6d %10s %10s" $group $count \
          [expr {$slack eq "untimed" ? $slack : [format %.1f $slack]}] \
          [expr {$edge_slack eq "untimed" ? $edge_slack : [format %.1f $edge_slack]}]]
}
puts $handle [join [list worst_path $worst_path] \t]
close $handle
puts "VIEWS worst $check slack over every path: $worst_path ps"
