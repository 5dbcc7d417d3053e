# ============================================================================
# layout_picture.tcl
# Small picture of the routed top for the README
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal routing on M4 to M7 over the cells; the lower layers and the M8 and
# M9 mesh would cover everything at this scale
set options {}
foreach layer {M1 M2 M3 M8 M9 V0 V1 V2 V3 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
save_image -resolution 0.8 {*}$options $::env(PICTURE_PNG)
