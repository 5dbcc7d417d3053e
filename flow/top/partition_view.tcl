# ============================================================================
# partition_view.tcl
# Placeholder timing view of the placed partition
# ============================================================================

# One corner a session: with several loaded, every corner's view takes the
# slow clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PARTITION_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(VIEW_LIBS) $::env(PARTITION_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)

# The model would count the driving cell of the clock port into every arc,
# so the partition's SDC is read with its driving cells left out
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set clk_period $::env(PIPE_PERIOD)
read_sdc $::env(PIPE_FUNC_SDC)
rename set_driving_cell ""
rename set_driving_cell_unused set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name telemetry_pipe_$corner -cell_name telemetry_pipe $::env(VIEW_LIB)
