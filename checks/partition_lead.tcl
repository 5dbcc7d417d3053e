# ============================================================================
# partition_lead.tcl
# Partition clock lead over the top's registers, flat
# ============================================================================
# The lead of a partition instance is the mean early clock arrival at the
# top's own registers less that at the instance's registers, both rising
# edges of clk at the fast corner, as the top's clock tree stage estimates
# it. Here the partition's netlist is linked into every instance with
# sign-off's extracted wires, and the flow's estimate is read from the clock
# tree log beside it.
#
# With LEAD_FLOOR=derived the report is a check. An instance's floor is the
# lead at which the worst hold slack through its pipe inputs would reach 0:
# a smaller lead clocks the capture registers later by as much. It holds
# only where no hold cell of the top stands on those inputs.

proc fail {message} {
  puts "FAIL report-partition-lead: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CORNER_LIBS MACRO_LIBS PIPE_NETLIST TOP_NETLIST PIPE_SPEF TOP_SPEF LEAD_SDC LEAD_FLOW_LOG} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(PIPE_NETLIST) $::env(TOP_NETLIST) \
                $::env(PIPE_SPEF) $::env(TOP_SPEF) $::env(LEAD_SDC) $::env(LEAD_FLOW_LOG)] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
set target [expr {[info exists ::env(LEAD_TARGET)] ? $::env(LEAD_TARGET) : ""}]
set floor_rule [expr {[info exists ::env(LEAD_FLOOR)] ? $::env(LEAD_FLOOR) : ""}]
if {$floor_rule ni {"" derived}} {
  fail "LEAD_FLOOR is $floor_rule, not derived"
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(PIPE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design dargaville} message]} {
  fail "$::env(TOP_NETLIST) does not link: $message"
}

set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == telemetry_pipe" *] {get_full_name $cell}]]
if {$instances eq ""} {
  fail "no instance of telemetry_pipe in $::env(TOP_NETLIST)"
}
foreach instance $instances {
  if {[catch {read_spef -path $instance $::env(PIPE_SPEF)} message]} {
    fail "$::env(PIPE_SPEF) is not read into $instance: $message"
  }
}
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "$::env(TOP_SPEF) is not read: $message"
}

# The tree is built, so the constraints count port delays from the registers
set ::clock_tree_built 1
if {[catch {read_sdc $::env(LEAD_SDC)} message]} {
  fail "$::env(LEAD_SDC) is not read: $message"
}
set_propagated_clock [all_clocks]

# Every driver on the clock network must have extracted wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [sta::is_clock $pin]} {
    lappend missing [get_full_name $pin]
  }
}
if {$missing ne ""} {
  fail "[llength $missing] clock drivers without parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------

# Flops on the rising edge of clk; SRAMs and clock gates are no sinks of the tree
set arrivals [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {$gate} continue
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $instances} {
    set level top
  }
  dict lappend arrivals $level [get_property $pin arrival_min_rise]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

foreach level [concat top $instances] {
  if {![dict exists $arrivals $level]} {
    fail "no registers on clk in $level"
  }
}
set top_mean [mean [dict get $arrivals top]]

# ----------------------------------------------------------------------------
# The flow's estimate
# ----------------------------------------------------------------------------
# The clock tree stage prints each partition's lead once it is settled:
# the figure after its chain, else the one it kept.

set handle [open $::env(LEAD_FLOW_LOG)]
set log [read $handle]
close $handle
set estimates [dict create]
foreach line [split $log "\n"] {
  if {[regexp {^partition clock: (\S+) registers (-?[0-9.]+) ps before the top's mean, (-?[0-9.]+) ps from} \
         $line - instance - lead]} {
    dict set estimates $instance $lead
  } elseif {[regexp {^partition clock: (\S+) registers (-?[0-9.]+) ps before the top's mean, kept} \
               $line - instance lead]} {
    dict set estimates $instance $lead
  }
}
if {$target ne "" || [dict size $estimates] > 0} {
  foreach instance $instances {
    if {![dict exists $estimates $instance]} {
      fail "no lead of $instance in $::env(LEAD_FLOW_LOG)"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "LEAD fast corner, early rising arrival of clk, %s, target %s" [file tail $::env(LEAD_SDC)] \
        [expr {$target eq "" ? "none" : "$target ps"}]]
puts [format "LEAD top registers %d, mean arrival %.1f ps" [llength [dict get $arrivals top]] $top_mean]
puts [format "LEAD %-10s %9s %10s %10s %10s %10s %10s" instance registers "clk pin" "mean" \
        "first" "last" "lead"]
set leads {}
foreach instance $instances {
  set values [dict get $arrivals $instance]
  set pin_arrival [get_property [get_pins $instance/clk] arrival_min_rise]
  set instance_mean [mean $values]
  set lead [expr {$top_mean - $instance_mean}]
  lappend leads $lead
  puts [format "LEAD %-10s %9d %10.1f %10.1f %10.1f %10.1f %10.1f" $instance [llength $values] $pin_arrival \
          $instance_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $lead]
}

puts "LEAD"
puts [format "LEAD %-10s %10s %10s %10s" instance flow flat "flat-flow"]
foreach instance $instances lead $leads {
  if {[dict exists $estimates $instance]} {
    set estimate [dict get $estimates $instance]
    puts [format "LEAD %-10s %10.1f %10.1f %10.1f" $instance $estimate $lead [expr {$lead - $estimate}]]
  } else {
    puts [format "LEAD %-10s %10s %10.1f %10s" $instance n/a $lead n/a]
  }
}

# ----------------------------------------------------------------------------
# Floor from hold at the pipe inputs
# ----------------------------------------------------------------------------

if {$floor_rule eq ""} {
  exit 0
}

proc is_hold_cell {cell} {
  expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]]}
}

puts "LEAD"
puts [format "LEAD %-10s %10s %10s %10s %10s %10s  %s" instance "pipe pins" "hold cells" "hold slack" \
        floor lead verdict]
set misses 0
foreach instance $instances lead $leads {
  set pins [get_pins -quiet $instance/pipe_*]
  if {$pins eq ""} {
    fail "no pipe pins on $instance"
  }

  # Hold cells of the top between its registers and the pins
  set hold_cells 0
  foreach cell [get_fanin -to $pins -flat -only_cells -trace_arcs timing] {
    if {[string first / [get_full_name $cell]] < 0 && [is_hold_cell $cell]} {
      incr hold_cells
    }
  }

  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -sort_by_slack]
  if {$paths eq ""} {
    fail "no hold path through the pipe pins of $instance"
  }
  set slack [expr {[get_property [lindex $paths 0] slack]}]
  set floor [expr {$lead - $slack}]
  if {$hold_cells > 0} {
    set verdict "no floor, hold cells of the top on the pipe inputs"
    incr misses
  } elseif {$lead < $floor} {
    set verdict "below floor"
    incr misses
  } else {
    set verdict "met"
  }
  puts [format "LEAD %-10s %10d %10d %10.1f %10.1f %10.1f  %s" $instance [llength $pins] $hold_cells $slack \
          $floor $lead $verdict]
}

if {$misses > 0} {
  puts "FAIL report-partition-lead: $misses instances below their derived floor or without one"
  exit 1
}
puts "PASS report-partition-lead: every instance's lead at or above its derived floor"
