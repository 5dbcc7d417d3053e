# ============================================================================
# place.tcl
# Top global placement, port buffers, repair and legal placement
# ============================================================================

source flow/top/setup.tcl
source flow/common/report_paths.tcl
read_db $build_dir/floorplan.odb
read_top_constraints $::env(CLK_PERIOD)

set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The first pass leaves the netlist alone: buffers it would add join no
# region and find no rows outside them
set density 0.60
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# The regions have steered the cells beside their partitions. They are lifted
# now, because repair buffers join no region and legalization would push
# them out of every region's rows.
set block [ord::get_db_block]
set region_of {}
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    dict set region_of [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains of the top's own flops
# ----------------------------------------------------------------------------

source flow/top/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------------

# One buffer on each port: the pipe inputs' buffers stand in the west
# channel, between the pin and the partition's pin at the same height
estimate_parasitics -placement
buffer_ports -inputs -outputs

# scan_en reaches every flop and clock gate, and its port is held by case
# analysis: a fanout bound gives it a buffer tree all the same
set_max_fanout 24 [current_design]
source $::env(LAYOUT_TOOL_OPTIONS)
repair_design $::repair_case_ports_option

# No second global placement: it would spread the port buffers out of the
# soft-blocked channels that hold them
estimate_parasitics -placement
repair_design
# Setup is repaired 20 ps past the A0 period, so that the B0 period leaves
# the ECO few cells to change
repair_timing -setup -setup_margin 20
detailed_placement

# Spare cells, in a revision whose settings name them
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
  source $::env(SPARE_SETTINGS)
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/top/place_reports.tcl

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/placed.v
