# ============================================================================
# setup.tcl
# Views and constraints of the top for every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Placement reads the slow corner alone. From the clock tree on, the fast
# corner is loaded beside it, so that hold is repaired where it binds; the
# SRAM's one typical view serves both corners.
if {[info exists ::env(FAST_LIBS)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  source flow/common/read_views.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning, such as a name that matches nothing, stops the run; a clock
# defined anew is expected on a second read
proc read_top_constraints {period {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(TOP_SDC)
  }
  set ::clk_period $period
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  regsub -all -line {^.*STA-9735.*$} $messages {} messages
  # The fast RVT library lacks a few arcs of the slow one; the timer passes
  # them by while the constraints are applied
  regsub -all -line {^.*STA-1122.*$} $messages {} messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$sdc: constraints that the design does not match"
  }
}

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
