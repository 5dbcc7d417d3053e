# ============================================================================
# floorplan.tcl
# Outline, SRAMs, pins, taps and grid of the partition
# ============================================================================

set out $::env(PIPE_DIR)
source flow/common/read_views.tcl
read_verilog $out/synth.v
link_design telemetry_pipe
read_sdc $::env(PIPE_FUNC_SDC)
source $out/plan.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set margin $plan_core_margin
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $plan_core_width}]
set core_y1 [expr {$margin + $plan_core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $plan_die_width $plan_die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The bank stands in the east half. Its four macros sit in pairs at the
# north-east and south-east corners, flush with the core edges, and leave the
# middle of the east edge to the record, score and configuration pins. All
# pins of a macro are on its west edge, so every macro is R0 and faces west.
# The channel inside each pair lets the outer macro's pins reach the bank
# logic; at 16.2 um its rows are long enough to get taps.

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 4} {
  error "floorplan: expected 4 bank SRAMs, found [llength $macros]"
}

set sram_master [[ord::get_db] findMaster fakeram_256x64]
set dbu         [$block getDbUnitsPerMicron]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel     16.2

set outer_x [expr {$core_x1 - $sram_width}]
set inner_x [expr {$outer_x - $channel - $sram_width}]
set north_y [expr {$core_y1 - $sram_height}]
set south_y $core_y0

set places [list \
  [list $inner_x $north_y] [list $outer_x $north_y] \
  [list $inner_x $south_y] [list $outer_x $south_y]]
foreach name $macros place $places {
  place_macro -macro_name $name -location $place -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM pins onto the M4 tracks
# ----------------------------------------------------------------------------
# The SRAM pins lie 0.024 um off the M4 tracks when a macro stands on a row
# boundary, and the router then finds no access to any of them (DRT-0073).
# Each such macro is moved by that offset towards the core's middle, before
# the supply grid is built over it.

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset {}
  foreach track $m4_tracks {
    if {$offset eq {} || abs($track - $pin_y) < abs($offset)} {
      set offset [expr {$track - $pin_y}]
    }
  }
  if {$offset == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  if {($y < $core_middle) != ($offset > 0)} {
    set pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
    set offset [expr {$offset > 0 ? $offset - $pitch : $offset + $pitch}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $offset}]
  $inst setPlacementStatus FIRM
  puts [format "SRAM %s moved by %.3f um onto the M4 tracks" [$inst getName] [expr {double($offset) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
# Rows stop 1.08 um beside and 0.54 um above and below each macro, so no
# cell crowds its pins; hold buffers go just outside that ring.

set halo_x 1.08
set halo_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pipe/pins.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pipe/pdn.tcl

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
write_abstract_lef $out/telemetry_pipe_floorplan.lef
