# ============================================================================
# picture.tcl
# Layout picture of a top DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are under a pixel at this scale, so the placement density map shows
# them instead; the supply mesh would cover everything
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Heat Maps/Placement Density} true}
save_image -resolution 0.5 {*}$options $::env(PICTURE_PNG)
