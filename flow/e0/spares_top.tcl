# ============================================================================
# spares_top.tcl
# Spare grid and cluster of the E0 top
# ============================================================================

# Grid over the east region alone: from the partitions' east edge, less the
# channel's halo, to the core's east edge. The west and horizontal channels
# hold only wiring, repeaters, port buffers and hold cells.
set east_edge 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "telemetry_pipe"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
if {$east_edge == 0} {
  error "spares: no partition instance"
}
set top_core [[ord::get_db_block] getCoreArea]
set top_dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set spare_area [list [expr {double($east_edge) / $top_dbu}] [expr {double([$top_core yMin]) / $top_dbu}] \
                     [expr {double([$top_core xMax]) / $top_dbu}] [expr {double([$top_core yMax]) / $top_dbu}]]

# Two columns across the region's 27 um, rows 25 um apart: the squares'
# half diagonal is 14.2 um, where one column reaches 15.2 um at best. The
# reach is aimed at 14.3 um so that the routed reach stays within 15 um.
set spare_pitch {13.5 25.0}
set spare_reach 14.3

# Cluster beside the register file, sized for a change of the C1 class
set spare_anchor u_registers.*
set spare_cluster_shift {0 0}
set spare_cluster {
  AO22x1_ASAP7_75t_L   30
  AO22x2_ASAP7_75t_L    8
  XOR2x1_ASAP7_75t_L   26
  XOR2x2_ASAP7_75t_L    6
  AND4x1_ASAP7_75t_L   10
  AND4x2_ASAP7_75t_L    3
  AND2x2_ASAP7_75t_L    8
  AND2x4_ASAP7_75t_L    3
  AND3x1_ASAP7_75t_L    6
  AND3x2_ASAP7_75t_L    2
  AND5x1_ASAP7_75t_L    2
  INVx1_ASAP7_75t_L     4
  INVx3_ASAP7_75t_L     3
  BUFx4_ASAP7_75t_L     3
  NOR2x1_ASAP7_75t_L    2
  MAJx2_ASAP7_75t_L     2
}

# The cluster adds a tenth to the density of the rows it spreads over
set spare_cluster_density 0.1

set spare_map $build_dir/spares.csv

# A spare flop's scan enable stays within the placement's fanout bound
set spare_scan_fanout 24

source flow/d0/spares.tcl
