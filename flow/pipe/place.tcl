# ============================================================================
# place.tcl
# Global placement, scan stitch, repair and legal placement
# ============================================================================

set out $::env(PIPE_DIR)
source flow/common/read_views.tcl
source flow/common/report_paths.tcl
source $::env(LAYOUT_TOOL_OPTIONS)
read_db $out/floorplan.odb

# Reads an SDC and fails on any warning, such as a name that matches nothing.
# The clocks of a mode read before go first, so that none is defined anew.
proc read_checked_sdc {file} {
  sta::redirect_string_begin
  if {[all_clocks] ne {}} {
    delete_clock [all_clocks]
  }
  read_sdc $file
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {WARNING|ERROR} $messages]} {
    error "$file: constraints that the design does not match"
  }
}

read_checked_sdc $::env(PIPE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M1 carries the cells' own pins and the rails; M6 is the partition's top.

set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# Placement settings of a revision that has its own
if {[info exists ::env(PIPE_PLACE_SETTINGS)] && $::env(PIPE_PLACE_SETTINGS) ne ""} {
  source $::env(PIPE_PLACE_SETTINGS)
}

set density 0.65
global_placement -timing_driven -density $density

set scan_chains 4
source flow/common/scan_stitch.tcl

# scan_en reaches every flop and clock gate, and its port is held by case
# analysis: a fanout bound gives it a buffer tree, as it does every net
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design $::repair_case_ports_option

# Every switching port gets its own LVT buffer, so the top sees one known
# load and driver at each pin
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement with the chains, repair and legalization
# ----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design

# Setup is repaired to 20 ps over the A0 period, so that what misses at the
# B0 period stays within the ECO's share of cells
repair_timing -setup -setup_margin 20
detailed_placement

# Spare cells, in a revision whose settings name them
if {[info exists ::env(SPARE_SETTINGS)] && $::env(SPARE_SETTINGS) ne ""} {
  source $::env(SPARE_SETTINGS)
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

source flow/pipe/place_checks.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/pipe/place_reports.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/placed.v
write_abstract_lef $out/telemetry_pipe_placed.lef
