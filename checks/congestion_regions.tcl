# ============================================================================
# congestion_regions.tcl
# Global-route usage against capacity by region
# ============================================================================
# The database keeps the global routes but no capacity map, so usage is read
# from the stored routes and capacity is rebuilt from the track grids, less
# the tracks that macros, supply wires and blockages cover, then derated by
# CONGESTION_ADJUSTMENTS (layer and fraction, as the route step sets them).
# The model's whole-die totals are printed beside the router's own resource
# table, so that its error can be read off.
#
# CONGESTION_REGIONS lists {name x0 y0 x1 y1} boxes in um and the keywords
# core and east_gap. The east gap runs from the inner SRAM's west edge to the
# die edge, between the bottom of the north pair and the top of the south
# pair.

proc fail {message} {
  puts "FAIL congestion-regions: $message"
  exit 1
}

foreach name {CONGESTION_DB CONGESTION_LOG CONGESTION_ADJUSTMENTS CONGESTION_REGIONS CONGESTION_LABEL CONGESTION_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {CONGESTION_DB CONGESTION_LOG} {
  if {![file readable $::env($name)]} {
    fail "missing file $::env($name)"
  }
}
set label $::env(CONGESTION_LABEL)
set out $::env(CONGESTION_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Router log
# ----------------------------------------------------------------------------
# The last global route of the log counts. Its layer range, resource table
# and final congestion table are read, and a table row that does not parse
# fails the report.

set handle [open $::env(CONGESTION_LOG)]
set log_lines [split [read $handle] "\n"]
close $handle

set adjustment [dict create]
foreach {layer fraction} $::env(CONGESTION_ADJUSTMENTS) {
  if {![string is double -strict $fraction]} {
    fail "unparsed adjustment '$layer $fraction'"
  }
  dict set adjustment $layer $fraction
}

set resources [dict create]
set final [dict create]
set table {}
foreach line $log_lines {
  if {[regexp {GRT-0020\] Min routing layer: (\S+)} $line -> low_layer]} {
    continue
  }
  if {[regexp {GRT-0021\] Max routing layer: (\S+)} $line -> high_layer]} {
    continue
  }
  if {[regexp {GRT-0053\] Routing resources analysis} $line]} {
    set table resources
    set resources [dict create]
    continue
  }
  if {[regexp {GRT-0096\] Final congestion report} $line]} {
    set table final
    set final [dict create]
    continue
  }
  if {$table eq ""} {
    continue
  }
  if {[regexp {^\s*(-+|Layer\s.*|Routing\s.*)?$} $line]} {
    if {[string trim $line] eq "" && [dict size [set $table]] > 0} {
      set table {}
    }
    continue
  }
  if {$table eq "resources"} {
    if {![regexp {^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$} $line -> layer - original derated -]} {
      fail "unparsed resource line '$line' in $::env(CONGESTION_LOG)"
    }
    dict set resources $layer [list $original $derated]
  } else {
    if {![regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)$} $line -> layer resource demand - horizontal vertical total]} {
      fail "unparsed congestion line '$line' in $::env(CONGESTION_LOG)"
    }
    dict set final $layer [list $resource $demand $horizontal $vertical $total]
  }
}
if {![info exists low_layer] || ![info exists high_layer]} {
  fail "no routing layer range in $::env(CONGESTION_LOG)"
}
if {[dict size $final] == 0 || ![dict exists $final Total]} {
  fail "no final congestion report in $::env(CONGESTION_LOG)"
}
if {[dict size $resources] == 0} {
  fail "no routing resources table in $::env(CONGESTION_LOG)"
}

# ----------------------------------------------------------------------------
# Database and grid
# ----------------------------------------------------------------------------

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL" || $gcell_grid eq ""} {
  fail "no gcell grid in $::env(CONGESTION_DB)"
}
set grid_x [concat [$gcell_grid getGridX] $die_x1]
set grid_y [concat [$gcell_grid getGridY] $die_y1]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

proc cell_index {grid count coordinate} {
  set index [expr {int(($coordinate - [lindex $grid 0]) / $::gcell)}]
  return [expr {min(max($index, 0), $count - 1)}]
}

set layers {}
set low [[$tech findLayer $low_layer] getRoutingLevel]
set high [[$tech findLayer $high_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    set name [$layer getName]
    lappend layers $name
    dict set direction $name [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    dict set reach $name [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    if {![dict exists $adjustment $name]} {
      fail "no adjustment for $name in CONGESTION_ADJUSTMENTS"
    }
  }
}

# ----------------------------------------------------------------------------
# Usage from the stored global routes
# ----------------------------------------------------------------------------
# An edge joins gcell (i, j) to its east neighbour on a horizontal layer and
# to its north neighbour on a vertical one, and is kept under (i, j). A net
# uses an edge once however many of its segments cross it.

if {![grt::have_routes]} {
  fail "no global routes in $::env(CONGESTION_DB)"
}
set segment_file $out/[string map {" " _} $label].segments
write_global_route_segments $segment_file

set usage [dict create]
set wrong_way 0
set handle [open $segment_file]
set net_edges {}
while {[gets $handle line] >= 0} {
  if {$line eq "("} {
    set net_edges {}
    continue
  }
  if {$line eq ")"} {
    foreach key [lsort -unique $net_edges] {
      dict incr usage $key
    }
    continue
  }
  if {[llength $line] == 1} {
    continue
  }
  if {![regexp {^(-?\d+) (-?\d+) (\S+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 layer0 x1 y1 layer1]} {
    fail "unparsed segment line '$line' in $segment_file"
  }
  if {$layer0 ne $layer1 || ($x0 == $x1 && $y0 == $y1)} {
    continue
  }
  if {![dict exists $direction $layer0]} {
    fail "segment on $layer0 outside the routing layers: '$line'"
  }
  set i0 [cell_index $grid_x $columns [expr {min($x0, $x1)}]]
  set i1 [cell_index $grid_x $columns [expr {max($x0, $x1)}]]
  set j0 [cell_index $grid_y $rows [expr {min($y0, $y1)}]]
  set j1 [cell_index $grid_y $rows [expr {max($y0, $y1)}]]
  if {[dict get $direction $layer0] eq "H"} {
    if {$j0 != $j1} {
      incr wrong_way
      continue
    }
    for {set i $i0} {$i < $i1} {incr i} {
      lappend net_edges "$layer0,$i,$j0"
    }
  } else {
    if {$i0 != $i1} {
      incr wrong_way
      continue
    }
    for {set j $j0} {$j < $j1} {incr j} {
      lappend net_edges "$layer0,$i0,$j"
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Capacity from tracks and blockages
# ----------------------------------------------------------------------------
# A track is lost at an edge where a blockage on its layer lies within half a
# wire and one spacing of it, in the share of the span between the two gcell
# centres that the blockage covers. The short landing pads of the supply vias
# so cost a fraction of a track, not a whole one. A macro takes the whole
# track at every edge that it touches, as the router's own markers at SRAM
# edges show. Via shapes of the supply grid are left out, as they sit under
# the straps and pads.

set tracks [dict create]
foreach name $layers {
  set track_grid [$block findTrackGrid [$tech findLayer $name]]
  if {$track_grid eq "NULL" || $track_grid eq ""} {
    fail "no track grid for $name"
  }
  if {[dict get $direction $name] eq "H"} {
    set coordinates [lsort -integer -unique [$track_grid getGridY]]
  } else {
    set coordinates [lsort -integer -unique [$track_grid getGridX]]
  }
  dict set tracks $name $coordinates
}

# First and last track index within a coordinate range
proc track_range {coordinates low high} {
  set first [lsearch -bisect -integer $coordinates $low]
  if {$first < 0 || [lindex $coordinates $first] < $low} {
    incr first
  }
  set last [lsearch -bisect -integer $coordinates $high]
  if {$last >= 0 && [lindex $coordinates $last] == $high} {
    incr last -1
  }
  return [list $first $last]
}

set blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set origin [$inst getLocation]
  set x [lindex $origin 0]
  set y [lindex $origin 1]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || ![dict exists $direction [$layer getName]]} {
      continue
    }
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    switch $orient {
      R0 { }
      MX { lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1 }
      MY { lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1 }
      R180 {
        lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
        lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
      }
      default { fail "macro [$inst getName] in orientation $orient" }
    }
    lappend blockages [list [$layer getName] [expr {$x + $bx0}] [expr {$y + $by0}] \
                         [expr {$x + $bx1}] [expr {$y + $by1}] macro]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $direction [$layer getName]]} {
        lappend blockages [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [dict exists $direction [$layer getName]]} {
    lappend blockages [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
  }
}

set centre_x {}
for {set i 0} {$i < $columns} {incr i} {
  lappend centre_x [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
}
set centre_y {}
for {set j 0} {$j < $rows} {incr j} {
  lappend centre_y [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
}

# Edges whose centre-to-centre span overlaps [low, high]
proc edge_range {centres low high} {
  set first [lsearch -bisect -integer $centres $low]
  set first [expr {max($first, 0)}]
  set last [lsearch -bisect -integer $centres $high]
  set last [expr {min($last, [llength $centres] - 2)}]
  return [list $first $last]
}

set blocked [dict create]
foreach blockage $blockages {
  lassign $blockage name x0 y0 x1 y1 kind
  set coordinates [dict get $tracks $name]
  set margin [dict get $reach $name]
  if {[dict get $direction $name] eq "H"} {
    lassign [track_range $coordinates [expr {$y0 - $margin + 1}] [expr {$y1 + $margin - 1}]] first last
    lassign [edge_range $centre_x $x0 $x1] edge_first edge_last
    for {set k $first} {$k <= $last} {incr k} {
      set j [cell_index $grid_y $rows [lindex $coordinates $k]]
      for {set i $edge_first} {$i <= $edge_last} {incr i} {
        set span_low [lindex $centre_x $i]
        set span_high [lindex $centre_x [expr {$i + 1}]]
        set covered [expr {double(min($x1, $span_high) - max($x0, $span_low)) / ($span_high - $span_low)}]
        if {$covered > 0} {
          if {$kind eq "macro"} {
            set covered 1.0
          }
          dict lappend blocked "$name,$i,$j" $k $covered
        }
      }
    }
  } else {
    lassign [track_range $coordinates [expr {$x0 - $margin + 1}] [expr {$x1 + $margin - 1}]] first last
    lassign [edge_range $centre_y $y0 $y1] edge_first edge_last
    for {set k $first} {$k <= $last} {incr k} {
      set i [cell_index $grid_x $columns [lindex $coordinates $k]]
      for {set j $edge_first} {$j <= $edge_last} {incr j} {
        set span_low [lindex $centre_y $j]
        set span_high [lindex $centre_y [expr {$j + 1}]]
        set covered [expr {double(min($y1, $span_high) - max($y0, $span_low)) / ($span_high - $span_low)}]
        if {$covered > 0} {
          if {$kind eq "macro"} {
            set covered 1.0
          }
          dict lappend blocked "$name,$i,$j" $k $covered
        }
      }
    }
  }
}

# The router gives a macro pin one more track on the edge that leads away
# from the macro, so that a pin under the obstruction stays reachable

set access [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} {
      continue
    }
    set pin_layer {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && $layer ne ""} {
          set pin_layer [$layer getName]
          break
        }
      }
      if {$pin_layer ne ""} {
        break
      }
    }
    if {![dict exists $direction $pin_layer]} {
      continue
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set i [cell_index $grid_x $columns $px]
    set j [cell_index $grid_y $rows $py]
    set distances [list \
      [expr {$px - [$macro_box xMin]}] west [expr {[$macro_box xMax] - $px}] east \
      [expr {$py - [$macro_box yMin]}] south [expr {[$macro_box yMax] - $py}] north]
    set side [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
    set horizontal [expr {[dict get $direction $pin_layer] eq "H"}]
    switch $side {
      west  { if {$horizontal && $i > 0} { dict incr access "$pin_layer,[expr {$i - 1}],$j" } }
      east  { if {$horizontal && $i < $columns - 1} { dict incr access "$pin_layer,$i,$j" } }
      south { if {!$horizontal && $j > 0} { dict incr access "$pin_layer,$i,[expr {$j - 1}]" } }
      north { if {!$horizontal && $j < $rows - 1} { dict incr access "$pin_layer,$i,$j" } }
    }
  }
}

# Tracks in each gcell column or row
set track_count [dict create]
foreach name $layers {
  if {[dict get $direction $name] eq "H"} {
    set grid $grid_y
    set count $rows
  } else {
    set grid $grid_x
    set count $columns
  }
  for {set n 0} {$n < $count} {incr n} {
    lassign [track_range [dict get $tracks $name] [lindex $grid $n] [expr {[lindex $grid [expr {$n + 1}]] - 1}]] first last
    dict set track_count $name,$n [expr {max($last - $first + 1, 0)}]
  }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set regions {}
foreach region $::env(CONGESTION_REGIONS) {
  if {$region eq "east_gap"} {
    set middle [expr {$die_y1 / 2}]
    set west $die_x1
    set north_bottom $die_y1
    set south_top 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x0 < $die_x1 / 2} {
        continue
      }
      set west [expr {min($west, $x0)}]
      if {$y0 > $middle} {
        set north_bottom [expr {min($north_bottom, $y0)}]
      } else {
        set south_top [expr {max($south_top, $y1)}]
      }
    }
    if {$west == $die_x1 || $south_top == 0 || $north_bottom == $die_y1} {
      fail "no SRAM pairs in the east half of $::env(CONGESTION_DB)"
    }
    lappend regions [list east_gap $west $south_top $die_x1 $north_bottom]
  } elseif {$region eq "core"} {
    set core [$block getCoreArea]
    lappend regions [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  } elseif {[llength $region] == 5 && [llength [lsearch -all -not [lmap value [lrange $region 1 4] {string is double -strict $value}] 1]] == 0} {
    lassign $region name x0 y0 x1 y1
    lappend regions [list $name [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                       [expr {round(min($x1 * $dbu, $die_x1))}] [expr {round(min($y1 * $dbu, $die_y1))}]]
  } else {
    fail "unparsed region '$region'"
  }
}

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------

set model_original [dict create]
set model_derated [dict create]
set model_demand [dict create]
set cells_file [open $out/[string map {" " _} $label].gcells w]
puts $cells_file "x0_um y0_um x1_um y1_um [join $layers { }] (usage/capacity)"
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set cx [lindex $centre_x $i]
    set cy [lindex $centre_y $j]
    set inside {}
    foreach region $regions {
      lassign $region name x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        lappend inside $name
      }
    }
    lappend inside die
    set figures {}
    set worst 0.0
    foreach name $layers {
      set key $name,$i,$j
      if {[dict get $direction $name] eq "H"} {
        set exists [expr {$i < $columns - 1}]
        set total_tracks [dict get $track_count $name,$j]
      } else {
        set exists [expr {$j < $rows - 1}]
        set total_tracks [dict get $track_count $name,$i]
      }
      if {!$exists} {
        lappend figures 0/0
        continue
      }
      set lost 0.0
      if {[dict exists $blocked $key]} {
        set share [dict create]
        foreach {k covered} [dict get $blocked $key] {
          dict set share $k [expr {min(1.0, [expr {[dict exists $share $k] ? [dict get $share $k] : 0.0}] + $covered)}]
        }
        foreach covered [dict values $share] {
          set lost [expr {$lost + $covered}]
        }
      }
      set original [expr {int(round(max($total_tracks - $lost, 0.0)))}]
      set capacity [expr {int(floor($original * (1.0 - [dict get $adjustment $name]) + 1e-9))}]
      set pin_edge 0
      if {[dict exists $access $key]} {
        set pin_edge [expr {$capacity == 0}]
        incr capacity [dict get $access $key]
      }
      set used [expr {[dict exists $usage $key] ? [dict get $usage $key] : 0}]
      dict incr model_original $name $original
      dict incr model_derated $name $capacity
      dict incr model_demand $name $used
      if {$capacity > 0} {
        set ratio [expr {double($used) / $capacity}]
      } elseif {$used > 0} {
        set ratio 9.99
      } else {
        set ratio 0.0
      }
      lappend figures $used/$capacity
      foreach name_region $inside {
        dict incr tally $name_region,$name,usage $used
        dict incr tally $name_region,$name,capacity $capacity
        dict incr tally $name_region,$name,over90 0
        dict incr tally $name_region,$name,over100 0
        dict incr tally $name_region,pin_edges $pin_edge
      }

      # An edge that only the pin access opens is full by design, so it is
      # counted apart and kept out of the crowded counts
      if {$pin_edge} {
        continue
      }
      set worst [expr {max($worst, $ratio)}]
      foreach name_region $inside {
        dict incr tally $name_region,$name,over90 [expr {$ratio > 0.9}]
        dict incr tally $name_region,$name,over100 [expr {$ratio > 1.0}]
      }
    }
    foreach name_region $inside {
      dict incr tally $name_region,gcells 1
      dict incr tally $name_region,over90 [expr {$worst > 0.9}]
      dict incr tally $name_region,over100 [expr {$worst > 1.0}]
    }
    puts $cells_file [format "%.3f %.3f %.3f %.3f %s" \
      [expr {double([lindex $grid_x $i]) / $dbu}] [expr {double([lindex $grid_y $j]) / $dbu}] \
      [expr {double([lindex $grid_x [expr {$i + 1}]]) / $dbu}] [expr {double([lindex $grid_y [expr {$j + 1}]]) / $dbu}] \
      [join $figures { }]]
  }
}
close $cells_file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "CONGESTION $label grid ${columns}x${rows} gcell [expr {double($gcell) / $dbu}] um, layers $low_layer-$high_layer, wrong-way segments $wrong_way"
puts [format "%-10s %-6s %12s %12s %12s %12s %12s" "" layer router_orig model_orig router_cap model_cap router_dem]
foreach name $layers {
  lassign [dict get $resources $name] original derated
  lassign [dict get $final $name] - demand
  puts [format "%-10s %-6s %12d %12d %12d %12d %12d   model_dem %d" model $name $original \
          [dict get $model_original $name] $derated [dict get $model_derated $name] $demand [dict get $model_demand $name]]
}
lassign [dict get $final Total] resource demand horizontal vertical total
puts "CONGESTION $label final table overflow H $horizontal V $vertical total $total"
puts [format "%-10s %-9s %-6s %9s %9s %7s %7s %7s" layout region layer usage capacity percent over90 over100]
foreach region [concat $regions [list [list die 0 0 $die_x1 $die_y1]]] {
  lassign $region name x0 y0 x1 y1
  set box [format "%.2f %.2f %.2f %.2f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
             [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  if {![dict exists $tally $name,gcells]} {
    fail "region $name holds no gcell centre"
  }
  set pin_edges [expr {[dict exists $tally $name,pin_edges] ? [dict get $tally $name,pin_edges] : 0}]
  puts "CONGESTION_REGION $label $name {$box} gcells [dict get $tally $name,gcells] pin_access_edges $pin_edges"
  foreach name_layer [concat $layers all] {
    if {$name_layer eq "all"} {
      set used 0
      set capacity 0
      foreach layer $layers {
        incr used [dict get $tally $name,$layer,usage]
        incr capacity [dict get $tally $name,$layer,capacity]
      }
      set over90 [dict get $tally $name,over90]
      set over100 [dict get $tally $name,over100]
    } else {
      set used [dict get $tally $name,$name_layer,usage]
      set capacity [dict get $tally $name,$name_layer,capacity]
      set over90 [dict get $tally $name,$name_layer,over90]
      set over100 [dict get $tally $name,$name_layer,over100]
    }
    set percent [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
    puts [format "CONGESTION %-16s %-9s %-6s %9d %9d %6.1f%% %7d %7d" $label $name $name_layer $used $capacity $percent $over90 $over100]
  }
}
