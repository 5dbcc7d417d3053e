# ============================================================================
# picture.tcl
# Layout picture of a top DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only, so the partitions and the regions stay readable
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Shape Types/Pins" visible false
save_image -resolution 0.6 $::env(PICTURE_PNG)
