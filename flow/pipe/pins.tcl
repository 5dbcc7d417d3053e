# ============================================================================
# pins.tcl
# Pin fields of the partition by edge
# ============================================================================
# Sourced by floorplan.tcl, which sets block, dbu, the core box and the
# SRAM places.

# Spreads ports evenly from one coordinate to another along an edge, each on
# the nearest free track of its layer. With several layers the ports take
# them in turn, so a dense field keeps two tracks between pins on each.
proc place_pin_field {ports edge layers from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set tracks {}
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
      dict set tracks $layer [$grid getGridY]
    } else {
      dict set tracks $layer [$grid getGridX]
    }
  }
  set count [llength $ports]
  set pitch [expr {($to - $from) / double($count)}]
  set taken {}
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set want [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]
    set best {}
    foreach track [dict get $tracks $layer] {
      if {[dict exists $taken $layer,$track]} {
        continue
      }
      if {$best eq {} || abs($track - $want) < abs($best - $want)} {
        set best $track
      }
    }
    # Neighbouring tracks stay free, for the pins' spacing
    foreach step {-1 0 1} {
      set position [lsearch -exact [dict get $tracks $layer] $best]
      dict set taken $layer,[lindex [dict get $tracks $layer] [expr {$position + $step}]] 1
    }
    set along [expr {double($best) / $dbu}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Ports of a bus, most significant bit first
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {$names eq {}} {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary -decreasing $names]
}

# ----------------------------------------------------------------------------
# West edge: pipe inputs
# ----------------------------------------------------------------------------
# One field over the full height. The header fields steer every byte of the
# aligner, so they stand in the middle of the data bits.

set pipe_ports [concat \
  [lrange [bus_ports pipe_data*] 0 255] \
  pipe_valid pipe_last \
  [bus_ports pipe_offset*] [bus_ports pipe_hops*] [bus_ports pipe_bitmap*] \
  [bus_ports pipe_dest*] [bus_ports pipe_path*] [bus_ports pipe_time*] \
  [lrange [bus_ports pipe_data*] 256 511]]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin_field [lreverse $pipe_ports] west M4 0 $die_height

# ----------------------------------------------------------------------------
# East edge: records, scores, configuration, time, clock and reset
# ----------------------------------------------------------------------------
# Between the two SRAM pairs, north to south: configuration from the
# register file, time, clock and reset in the middle, then the crossbar's
# record buses and the scores for the shard. The field is only as tall as
# the gap between the SRAM pairs, so it takes M4 and M6 in turn.

set east_ports [concat \
  config_valid config_write [bus_ports config_addr*] [bus_ports config_wdata*] \
  [bus_ports config_rdata*] busy [bus_ports timestamp*] rst_n clk \
  record_out_valid [bus_ports record_out_dest*] [bus_ports record_out_path*] \
  [bus_ports record_out_mask*] [bus_ports record_out_util*] [bus_ports record_out_occ*] \
  [bus_ports record_out_lat*] [bus_ports record_out_time*] \
  record_in_ready record_in_valid [bus_ports record_in_dest*] [bus_ports record_in_path*] \
  [bus_ports record_in_mask*] [bus_ports record_in_util*] [bus_ports record_in_occ*] \
  [bus_ports record_in_lat*] [bus_ports record_in_time*] \
  score_valid [bus_ports score_dest*] [bus_ports score_path*] [bus_ports score_value*]]
set east_from [expr {$south_y + $sram_height + $halo_y}]
set east_to   [expr {$north_y - $halo_y}]
place_pin_field [lreverse $east_ports] east {M4 M6} $east_from $east_to

# ----------------------------------------------------------------------------
# South edge: scan
# ----------------------------------------------------------------------------
# Vertical pins on M3, under the supply straps, west of the south SRAMs

set scan_ports [concat [lsort -dictionary [bus_ports scan_in*]] scan_en test_mode \
  [lsort -dictionary [bus_ports scan_out*]]]
place_pin_field $scan_ports south M3 [expr {$core_x0 + 20}] [expr {$core_x0 + 50}]

puts "pins: [llength $pipe_ports] west, [llength $east_ports] east, [llength $scan_ports] south"
