# ============================================================================
# setup.tcl
# Views and constraints of the top for every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(TOP_BUILD)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}

proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(TOP_LEFS) {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Test inputs stay open in the flow, so shift paths are timed and repaired
# alongside the functional ones
proc read_top_constraints {period} {
  set ::clk_period $period
  set ::scan_free 1
  read_sdc $::env(TOP_SDC)
  source $::platform_dir/setRC.tcl
}

set_dont_use $::env(DONT_USE_CELLS)
