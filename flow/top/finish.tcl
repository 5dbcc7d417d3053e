# ============================================================================
# finish.tcl
# Top fill, final checks, extraction and hand-off views
# ============================================================================

source flow/top/setup.tcl
source flow/common/report_paths.tcl
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_top_constraints $::env(CLK_PERIOD)
set_propagated_clock [all_clocks]
source flow/top/stage_report.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row gap is filled, decaps first, in each Vt flavour so that a gap
# takes the implant of its neighbours; fill cells carry only the rails
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas
drt::check_drc -output_file $build_dir/final_drc.rpt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $build_dir/final.v

# Extraction refuses a layout with shorts, which the router's report and
# sign-off list; the figures then rest on placement estimates. Timing
# reads extracted wires only through a written SPEF.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "extraction failed, figures from estimates: $message"
  estimate_parasitics -placement
} else {
  write_spef $build_dir/dargaville.spef
  read_spef $build_dir/dargaville.spef
}
report_stage_figures $build_dir/final_metrics.txt

puts "\nWorst paths at the A0 period"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1
