# ============================================================================
# place_reports.tcl
# Slack at both periods, Vt share, utilization and worst paths
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells, Vt and utilization
# ----------------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - flavour] &&
      ![string match TAPCELL* [$master getName]]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

set metrics [dict create]
dict set metrics cells $logic_cells
dict set metrics slvt_pct [format %.2f [expr {100.0 * [dict get $counts SL] / $logic_cells}]]
dict set metrics lvt_pct [format %.2f [expr {100.0 * [dict get $counts L] / $logic_cells}]]
dict set metrics rvt_pct [format %.2f [expr {100.0 * [dict get $counts R] / $logic_cells}]]
dict set metrics cell_area_um2 [format %.1f $cell_area]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Slack at the A0 and B0 periods
# ----------------------------------------------------------------------------

foreach {label period} {a0 925.9 b0 888.9} {
  set clk_period $period
  read_checked_sdc $::env(PIPE_FUNC_SDC)
  dict set metrics slack_${label}_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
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
set clk_period $::env(PIPE_PERIOD)
read_checked_sdc $::env(PIPE_FUNC_SDC)
dict set metrics hold_func_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Shift mode: setup at 10 ns and hold, both with ideal clocks
read_checked_sdc $::env(PIPE_SHIFT_SDC)
dict set metrics setup_shift_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
dict set metrics hold_shift_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]
set clk_period $::env(PIPE_PERIOD)
read_checked_sdc $::env(PIPE_FUNC_SDC)

# ----------------------------------------------------------------------------
# Stages of the pipeline at the A0 period
# ----------------------------------------------------------------------------

puts "\nWorst path of each stage at $clk_period ps"
puts [format "%-28s %9s %6s  %s" Stage "Slack ps" Depth Path]
report_stage "aligner, byte shift"    {u_extractor.flagged_word*/D}
report_stage "aligner, word shift"    {u_extractor.stack_word*/D}
report_stage "lanes, record select"   {u_extractor.lane_*/D}
report_stage "lanes, saturation"      {u_extractor.hop_*/D}
report_stage "reducer tree"           {u_reducer.*_quad*/D}
report_stage "record output"          {u_reducer.record_out_*/D}
report_stage "bank read address"      {u_bank.g_macro*.u_sram.macro/addr_in*}
report_stage "bank stage 1"           {u_bank.s1_*/D}
report_stage "bank stage 2, SRAM"     {u_bank.g_macro*.u_sram.macro/wd_in*}
report_stage "bank forward copy"      {u_bank.forward_*/D}
report_stage "score"                  {u_bank.score_*/D}
report_stage "configuration"         {u_config.*/D}

set handle [open $out/placed_metrics.txt w]
dict for {key value} $metrics {
  puts $handle [format "%-24s %s" $key $value]
}
close $handle
puts "\nPlaced figures"
dict for {key value} $metrics {
  puts [format "  %-24s %s" $key $value]
}
