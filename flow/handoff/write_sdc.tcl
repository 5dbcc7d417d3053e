# ============================================================================
# write_sdc.tcl
# Constraints of one mode as the chip reads them
# ============================================================================
# HANDOFF_MODE is func or shift. The port budgets count from the mean clock
# arrival of the built tree, and the reference register is chosen with every
# corner loaded, so that it lies nearest the mean at all three.

set corners {slow typical fast}
set mode $::env(HANDOFF_MODE)

define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env([string toupper $corner]_VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

set ::clk_period $::env(HANDOFF_PERIOD)
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(HANDOFF_SDC_PREFIX)_$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
# The fast XOR and XNOR cells lack one timing group (STA-1122)
regsub -all -line {^.*STA-1122.*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "$::env(HANDOFF_SDC_PREFIX)_$mode.sdc: constraints that the design does not match"
}
set_propagated_clock [all_clocks]

# The partition's SRAM derate, taken from the partition's own constraints, so
# that a chip that times the partition's netlist in place applies it too. The
# top's sign-off sees the partition only through its timing view.
set handle [open constraints/telemetry_pipe_common.sdc]
set partition_common [read $handle]
close $handle
set derates 0
foreach line [split $partition_common "\n"] {
  if {[string match "set_timing_derate *fakeram_256x64*" $line]} {
    eval $line
    incr derates
  }
}
if {$derates != 2} {
  error "telemetry_pipe_common.sdc: expected the SRAM's early and late derates, found $derates"
}

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

# The writer names the slow library in every set_driving_cell. The name is
# dropped, so that the buffer is found in the libraries of any corner.
write_sdc -digits 4 $::env(HANDOFF_OUT).part
set handle [open $::env(HANDOFF_OUT).part]
set written [read $handle]
close $handle
regsub -all -line {^(set_driving_cell) -library \S+ } $written {\1 } written
set handle [open $::env(HANDOFF_OUT) w]
puts -nonewline $handle $written
close $handle
file delete $::env(HANDOFF_OUT).part
puts "reference registers of the port budgets:"
foreach clock {clk pclk} {
  puts "  $clock [get_full_name [lindex [at_mean_arrival $clock] end]]"
}
