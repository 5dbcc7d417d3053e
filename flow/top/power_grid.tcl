# ============================================================================
# power_grid.tcl
# Top supply mesh and the partitions' macro grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 and M6 straps to lift them in the east region and
# the channels, and the mesh on M7 to M9
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 stays at 10.8 um, because the top's signals route on it: at 5.4 um
# global routing overflowed on 46 edges and setup missed by 131 ps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry the bump current sideways between bumps 86 um apart on
# each rail, so they take the widest strap that the rules allow, at half the
# first pitch: with each partition drawing its own 23 mW, the first grid
# (21.6 um on M8 and M9) dropped 2.9% on VSS over u_pipe0 and 2.5% on VDD
# at a score SRAM, against the top's 2.0% share.
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.6   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.6   -pitch 10.8 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# The stock via arrays break the V6 and V8 spacing rules above M6, so both
# connections take a wider cut pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The partitions' supply pins are M6 straps, joined by the M7 mesh above
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells telemetry_pipe
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

# The score SRAMs' pins are upright M4 bars, crossed by the M5 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells fakeram7_128x64 -halo 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}

# The partitions use M5 and M6 inside, so the top's straps on those layers
# stop short of their edges: obstructions over the partitions while pdngen
# runs. The margin keeps a strap end from meeting the partitions' M6 pins at
# the edge, which left shorts and end-of-line faults at every pin field.
set tech [[ord::get_db] getTech]
set margin [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "telemetry_pipe"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------------
# Supply resistance above M7
# ----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis; take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
