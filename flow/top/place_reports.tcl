# ============================================================================
# place_reports.tcl
# Top slack at both periods, Vt share, channels and worst paths
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set metrics [dict create]

# ----------------------------------------------------------------------------
# Cells and Vt
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master - flavour] && ![string match TAPCELL* $master]} {
    dict incr counts $flavour
  }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict set metrics cells $logic_cells
foreach {flavour label} {L lvt R rvt SL slvt} {
  dict set metrics ${label}_pct [format %.2f [expr {100.0 * [dict get $counts $flavour] / $logic_cells}]]
}

# ----------------------------------------------------------------------------
# Channels, measured between the placed partitions
# ----------------------------------------------------------------------------

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "telemetry_pipe"} {
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  }
}
set boxes [lsort -real -index 1 $boxes]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set channels [list [lindex $boxes 0 1]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
  lappend channels [expr {[lindex $boxes $index 1] - [lindex $boxes [expr {$index - 1}] 3]}]
}
lappend channels [expr {$die_top - [lindex $boxes end 3]}]
set west [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 0 }]]
dict set metrics channel_west_um [format %.3f $west]
dict set metrics channels_south_to_north_um [lmap width $channels { format %.3f $width }]
dict set metrics channel_max_um [format %.3f [tcl::mathfunc::max $west {*}$channels]]
dict set metrics die_um [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Cells in the channels other than buffers, inverters, taps and ties
set east_edge [lindex $boxes 0 2]
set strays 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(BUF|INV|HB|TAPCELL|TIE)} $master]} continue
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) <= $east_edge + 0.01} {
    incr strays
  }
}
dict set metrics channel_logic_cells $strays

# Cells that legalization left outside the region that steered them
set strays 0
dict for {name box} $region_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign $box x0 y0 x1 y1
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  if {$x < $x0 - $dbu || $x > $x1 + $dbu || $y < $y0 - $dbu || $y > $y1 + $dbu} {
    incr strays
  }
}
dict set metrics region_cells [dict size $region_of]
dict set metrics region_strays $strays

# Port buffers in the channels, and pipe pins against the partition pins
# that they feed
set channel_buffers 0
foreach inst [$block getInsts] {
  if {[string match input* [$inst getName]] || [string match output* [$inst getName]]} {
    set box [$inst getBBox]
    if {[$box xMax] / double($dbu) <= $west + 0.01} {
      incr channel_buffers
    }
  }
}
dict set metrics west_channel_port_buffers $channel_buffers

set worst_offset 0.0
foreach bterm [$block getBTerms] {
  if {![regexp {^pipe([0-3])_(.*)$} [$bterm getName] - index field]} continue
  set inst [$block findInst u_pipe$index]
  set inner [[$inst getMaster] findMTerm "pipe_$field"]
  set inner_y [expr {([[$inner getBBox] yMin] + [[$inner getBBox] yMax]) / 2 + [[$inst getBBox] yMin]}]
  set outer [[lindex [$bterm getBPins] 0] getBBox]
  set outer_y [expr {([$outer yMin] + [$outer yMax]) / 2}]
  set worst_offset [expr {max($worst_offset, abs($outer_y - $inner_y) / double($dbu))}]
}
dict set metrics pipe_pin_offset_max_um [format %.3f $worst_offset]

# ----------------------------------------------------------------------------
# Slack at the A0 and B0 periods
# ----------------------------------------------------------------------------

foreach {label period} {a0 925.9 b0 888.9} {
  read_top_constraints $period
  dict set metrics worst_slack_${label}_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  dict set metrics wns_${label}_ps [format %.1f [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
  dict set metrics tns_${label}_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  set failing 0
  foreach path_end [find_timing_paths -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  dict set metrics failing_endpoints_${label} $failing
  puts "\nWorst endpoint families at $period ps"
  report_path_families 25
}

# Hold with ideal clocks, functional and shift modes, before any hold repair
dict set metrics hold_func_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
read_top_constraints $::env(CLK_PERIOD) $::env(TOP_SHIFT_SDC)
dict set metrics setup_shift_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
dict set metrics hold_shift_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
read_top_constraints $::env(CLK_PERIOD)

# ----------------------------------------------------------------------------
# Stages at both periods
# ----------------------------------------------------------------------------

# The worst path that leaves through the pins named by through and ends at
# the pins named by to
proc report_through {label through to} {
  set path_end [lindex [find_timing_paths -through [get_pins $through] -to $to -group_path_count 1] 0]
  if {$path_end eq {}} {
    error "no timed path for $label"
  }
  lassign [path_start_depth $path_end] start depth
  puts [format "%-28s %9.1f %6d  %s -> %s" $label [expr {[$path_end slack] * 1e12}] \
    $depth $start [get_full_name [$path_end pin]]]
}

foreach period {925.9 888.9} {
  read_top_constraints $period
  puts "\nWorst path of each stage at $period ps"
  puts [format "%-28s %9s %6s  %s" Stage "Slack ps" Depth Path]
  report_through "crossbar flight"       {u_pipe*/record_out_*} [get_pins {u_crossbar.g_destination*queue*/D}]
  report_stage   "crossbar queues"       {u_crossbar.g_destination*queue*/D}
  report_stage   "record into partition" {u_pipe*/record_in_*}
  report_through "shard after SRAM"      {u_shard*.score_memory.macro/rd_out*} [get_pins {u_shard*.report_*/D}]
  report_stage   "shard read to report"  {u_shard*.report_*/D}
  report_stage   "shard SRAM write"      {u_shard*.score_memory.macro/wd_in*}
  report_stage   "configuration bus"     {u_pipe*/config_*}
  report_stage   "register read"         {u_registers.read_*/D}
  report_stage   "pipe inputs"           {u_pipe*/pipe_*}
  report_through "report outputs"        {u_shard*.report_*/QN} [get_ports {report0_* report1_* report2_* report3_*}]
}
read_top_constraints $::env(CLK_PERIOD)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Metrics
# ----------------------------------------------------------------------------

set handle [open $build_dir/placed_metrics.txt w]
dict for {name value} $metrics {
  puts $handle [format "%-28s %s" $name $value]
}
close $handle
