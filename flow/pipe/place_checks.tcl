# ============================================================================
# place_checks.tcl
# Constraints, macros and supplies of the placed partition
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Functional mode only: with SE held at 1 the timer passes no clock through
# the clock gates, so the shift mode's check would list every gated flop.
# The sign-off run judges both modes.

set report $out/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  puts $text
  lappend failures "unconstrained endpoints or unclocked registers (see $report)"
}

# ----------------------------------------------------------------------------
# Shift mode constraints
# ----------------------------------------------------------------------------

if {[catch {read_checked_sdc $::env(PIPE_SHIFT_SDC)} message]} {
  lappend failures $message
}

# The shift file sets the period to 10 ns: drop it, so the functional file
# takes its own
unset clk_period
read_checked_sdc $::env(PIPE_FUNC_SDC)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is [$inst getOrient]; its pins must face west"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 4} {
  lappend failures "[llength $boxes] macros, 4 expected"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins on no supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $out/grid_$supply.rpt} message]} {
    lappend failures "supply $supply: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {$failures ne {}} {
  error "placement checks: [llength $failures] failed"
}
puts "placement checks: constraints, macros and supplies pass"
