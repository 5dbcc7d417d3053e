# ============================================================================
# synthesize.tcl
# Synthesis of one level with gatesyn
# ============================================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so the macros' views come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and none is merged away, so the
# sign-off check against the RTL can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# Modules kept apart are counted and reported on their own
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_rtl -top $top {*}$::env(SYNTH_RTL)

if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

write_netlist -flat -paths $out/synth.v
write_register_record $out/synth_registers.txt

report_design_area
report_wns
report_tns
report_checks -path_count 5 -digits 1
report_cell_usage
