# ============================================================================
# top_view.tcl
# One-corner Liberty view of the routed top
# ============================================================================
# One corner a session (VIEW_LIBS): with several loaded, every corner's view
# takes the slow clock-to-output and hides hold misses in the chip.

set work $::env(HANDOFF_WORK)

foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------
# The timing model would count the driving cell of the clock port into every
# arc, which the chip's own tree and port buffers already have. The
# functional constraints are copied with the set_driving_cell lines left out.

set handle [open constraints/dargaville_common.sdc]
set common [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $common {} common
set handle [open $work/views_common.sdc w]
puts -nonewline $handle $common
close $handle

set handle [open $::env(HANDOFF_SDC_PREFIX)_func.sdc]
set func [read $handle]
close $handle
set func [string map [list constraints/dargaville_common.sdc $work/views_common.sdc] $func]
set handle [open $work/views_func.sdc w]
puts -nonewline $handle $func
close $handle

set ::clk_period $::env(HANDOFF_PERIOD)
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $work/views_func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
# The fast XOR and XNOR cells lack one timing group (STA-1122)
regsub -all -line {^.*STA-1122.*$} $messages {} messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "views_func.sdc: constraints that the design does not match"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dargaville $::env(VIEW_LIB)
