# ============================================================================
# estimate_spef.tcl
# Placement-estimated parasitics of one level
# ============================================================================
# Stands in for extracted parasitics until a level is routed, so the flat
# run can be tried on placed databases.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(LEVEL_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
puts "estimated parasitics: $::env(LEVEL_SPEF)"
