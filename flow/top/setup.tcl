# ============================================================================
# setup.tcl
# Views and constraints of the top for every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD)

# ----------------------------------------------------------------------------
# Views, slow corner
# ----------------------------------------------------------------------------

source flow/common/read_views.tcl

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
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$sdc: constraints that the design does not match"
  }
}

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
