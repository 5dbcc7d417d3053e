# ============================================================================
# corners.tcl
# Views and timing corners of a back-end session
# ============================================================================
# BACKEND_CORNERS names the corners to load (slow, typical, fast). The SRAM
# has a typical view only, which serves every corner.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set corner_libs [dict create \
  slow    $::env(SLOW_LIBS) \
  typical $::env(TYP_LIBS) \
  fast    $::env(FAST_LIBS)]
set corners $::env(BACKEND_CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [dict get $corner_libs $corners] $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Reads an SDC and fails on any warning, such as a name that matches nothing.
# The clocks of an earlier read go first, so that none is defined anew. The
# fast XOR and XNOR cells lack one timing group (STA-1122), which the timer
# reports when the SDC first builds its graph; that warning is about the
# library and passes.
proc read_checked_sdc {file} {
  sta::redirect_string_begin
  if {[all_clocks] ne {}} {
    delete_clock [all_clocks]
  }
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  regsub -all -line {^.*STA-1122.*$} $messages {} messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$file: constraints that the design does not match"
  }
}
