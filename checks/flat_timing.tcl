# ============================================================================
# flat_timing.tcl
# Setup and hold across both levels, one corner
# ============================================================================
# FLAT_VIEW = netlist links the partition's netlist into every instance and
# reads its parasitics by -path; FLAT_VIEW = liberty times the top alone with
# the partition's timing view, for the figures the top reports itself.

set corner $::env(FLAT_CORNER)
set view   $::env(FLAT_VIEW)

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$view eq "netlist"} {
  read_verilog $::env(PIPE_NETLIST)
} else {
  read_liberty $::env(PIPE_VIEW)
}
read_verilog $::env(TOP_NETLIST)
link_design dargaville

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$view eq "netlist"} {
  foreach instance {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    read_spef -path $instance $::env(PIPE_SPEF)
  }
}
read_spef $::env(TOP_SPEF)

# A net left without parasitics would time as a bare pin load. Drivers of
# constants (tie cells) and of nets with no load (unused ports, spare adder
# outputs) are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation - listed]} {
  error "flat timing: no parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "flat timing: unparsed annotation line '$name'"
  }
  if {[get_pins -quiet $name] ne "" &&
      [string match TIE* [get_property [get_cells -of_objects $object] ref_name]]} {
    incr unloaded
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $object] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads > 0} {
    incr unannotated
    puts "unannotated: $name"
  } else {
    incr unloaded
  }
}
puts "FLAT_ANNOTATION unannotated $unannotated unloaded $unloaded"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Last number that a report prints
proc figure {args} {
  sta::redirect_string_begin
  {*}$args -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] - value]} {
    error "flat timing: no figure in '[string trim $text]' from $args"
  }
  return $value
}

# The clock tree is propagated once layout has built one; placed databases
# have ideal clocks
proc report_mode {mode} {
  global corner view
  if {[all_clocks] ne {}} {
    delete_clock [all_clocks]
  }
  # The port budgets count from the mean clock arrival at the registers
  # (at_mean_arrival), which the constraints measure only once they are told
  # that the tree is built; without it they count from the ideal edge.
  set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
  set ::clk_period $::env(FLAT_PERIOD)
  read_sdc $::env(FLAT_SDC_PREFIX)_${mode}.sdc
  if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set setup_wns [figure report_worst_slack -max]
  set hold_wns  [figure report_worst_slack -min]
  set setup_tns [figure report_tns -max]
  set hold_tns  [figure report_tns -min]
  puts [format "FLAT %s %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
          $view $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  report_checks -path_delay max -group_path_count 1 -format end -fields {slew cap} -digits 1
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
}

foreach mode {func shift} {
  report_mode $mode
}
