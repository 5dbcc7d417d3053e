# ============================================================================
# b0_report.tcl
# Endpoints and cells of the routed A0 top that miss the B0 period
# ============================================================================
# Reads the final database with the wires that the final stage extracted and
# times it at 888.9 ps, the B0 period, at the slow corner. A cell counts once
# however many failing paths pass through it; the partitions count as one
# cell each, since their own count comes from their flow. The B0 ECO must
# fit 3% of the top's cells (review finding 12).

source flow/top/setup.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_top_constraints 888.9
set_propagated_clock [all_clocks]
read_spef $build_dir/dargaville.spef

set ends 0
set worst 0.0
set total 0.0
set cells [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
  incr ends
  set slack [expr {[$path_end slack] * 1e12}]
  set worst [expr {min($worst, $slack)}]
  set total [expr {$total + $slack}]
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set cells [file dirname [string map {\\/ |} $name]] 1
    }
  }
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr placed
  }
}

set handle [open $build_dir/b0_metrics.txt w]
puts $handle [format "%-30s %.1f" setup_b0_slow_ps $worst]
puts $handle [format "%-30s %.1f" setup_tns_b0_slow_ps $total]
puts $handle [format "%-30s %d" failing_endpoints_b0 $ends]
puts $handle [format "%-30s %d" failing_cells_b0 [dict size $cells]]
puts $handle [format "%-30s %d" cells $placed]
puts $handle [format "%-30s %.2f" failing_cells_b0_pct [expr {100.0 * [dict size $cells] / $placed}]]
close $handle
report_checks -scenes slow -path_delay max -group_path_count 10 -format end
