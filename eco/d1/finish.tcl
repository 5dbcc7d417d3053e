# ============================================================================
# finish.tcl
# D1 database, netlist, wires and timing from the spliced DEF
# ============================================================================
# D1_LEVEL is pipe or top, D1_DEF the spliced DEF, D1_FREE the spares still
# free, D1_OUTPUT the level's folder and D1_SPEF_NAME its wires' file name.

set level  $::env(D1_LEVEL)
set out    $::env(D1_OUTPUT)
if {$level eq "pipe"} {
  source flow/pipe/corners.tcl
} else {
  source flow/top/setup.tcl
}
source eco/c1/counter_sum.tcl
read_def $::env(D1_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spares still free
# ----------------------------------------------------------------------------
# A DEF carries no dont_touch, so the free spare gates and their tie nets
# are held again, as in the round's own database

set handle [open $::env(D1_FREE)]
gets $handle
set held 0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name master group clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "free spare $name is not in the layout"
  }
  if {$clock ne "-"} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [input_iterms $inst] {
    [$iterm getNet] setDoNotTouch 1
  }
  incr held
}
close $handle
puts "D1 finish: $held free spare gates and tie cells held"

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "[llength $unrouted] signal nets without wires: [lrange $unrouted 0 9]"
}
set antenna_violations [check_antennas -report_file $out/final_antenna.rpt]
puts "D1 finish: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations"
}

write_db $out/final.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $out/final.v

# ----------------------------------------------------------------------------
# Wires and timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
if {$level eq "pipe"} {
  set clk_period $::env(CLK_PERIOD)
  read_checked_sdc $::env(D1_SDC)
} else {
  read_top_constraints $::env(CLK_PERIOD)
}
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(D1_SPEF_NAME)
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(D1_SPEF_NAME)
}

# The worst slack of every path group's worst path
proc worst_slack {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set handle [open $out/final_metrics.txt w]
foreach {corner delay} {slow max fast min} {
  puts $handle [format "%-6s %-4s worst %8.1f ps   through the D1 nets %8.1f ps" $corner $delay \
    [worst_slack -path_delay $delay -scenes $corner] \
    [worst_slack -path_delay $delay -scenes $corner -through [get_nets d1_net_*]]]
}
close $handle
puts "\nD1 timing on the flow's extraction"
puts [exec cat $out/final_metrics.txt]
report_checks -path_delay max -scenes slow -through [get_nets d1_net_*] -group_path_count 4 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -through [get_nets d1_net_*] -group_path_count 4 -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
