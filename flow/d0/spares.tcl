# ============================================================================
# spares.tcl
# Spare modules and cluster, placed before the tree
# ============================================================================
# Sourced by a level's place.tcl after legal placement, through the level's
# settings file, which sets:
#   spare_area     {x0 y0 x1 y1} in um, where grid modules may stand
#   spare_pitch    grid pitch in um, across and along, or one for both
#   spare_reach    largest distance in um from a row site to a module centre
#   spare_anchor   instance pattern whose cells' centre places the cluster
#   spare_cluster  {master count ...} of the cluster
#   spare_cluster_density  share of the cluster's box that its cells fill
#   spare_cluster_shift    {dx dy} in um from the anchor's centre
#   spare_map      the CSV written at the end

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every grid module holds the same cells, with one flop for each clock
# within its reach. Each gate input is tied to the module's TIEHI or TIELO,
# whichever keeps both near 15 loads.
set spare_module {
  inv_small   INVx1_ASAP7_75t_L   hi
  inv_large   INVx4_ASAP7_75t_L   lo
  buf_small   BUFx2_ASAP7_75t_L   hi
  buf_large   BUFx4_ASAP7_75t_L   lo
  nand2       NAND2x1_ASAP7_75t_L hi
  nor2        NOR2x1_ASAP7_75t_L  lo
  and2        AND2x2_ASAP7_75t_L  hi
  or2         OR2x2_ASAP7_75t_L   lo
  aoi21       AOI21x1_ASAP7_75t_L hi
  oai21       OAI21x1_ASAP7_75t_L hi
  ao22        AO22x1_ASAP7_75t_L  lo
  xor2        XOR2x1_ASAP7_75t_L  lo
  xnor2       XNOR2x1_ASAP7_75t_L lo
  maj         MAJx2_ASAP7_75t_L   hi
  flop        SDFHx1_ASAP7_75t_L  lo
}
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low  TIELOx1_ASAP7_75t_L

proc um {value} {
  expr {double($value) / $::dbu}
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------
# The rows already stop at the SRAM halos. Hard and soft blockages (the top's
# channels) and the rows' outer sites under the pin fields are kept out too.

set first_row   [[lindex [$block getRows] 0] getBBox]
set row_height  [um [expr {[$first_row yMax] - [$first_row yMin]}]]
set edge_margin [expr {2 * $row_height}]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

if {![info exists spare_area]} {
  set spare_area $core_box
}

set keep_outs {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc kept_out {x y} {
  foreach box $::keep_outs {
    if {[inside $x $y $box]} {
      return 1
    }
  }
  lassign $::core_box x0 y0 x1 y1
  set margin $::edge_margin
  expr {$x < $x0 + $margin || $x > $x1 - $margin || $y < $y0 + $margin || $y > $y1 - $margin}
}

# Row sites inside the spare area, one sample a micron: every one must lie
# within reach of a module, and those clear of the keep-outs may hold one
set samples {}
set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  for {set x [expr {[um [$box xMin]] + 0.5}]} {$x < [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
    if {![inside $x $y $spare_area]} continue
    lappend samples [list $x $y]
    if {![kept_out $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
if {[llength $candidates] == 0} {
  error "spares: no row site inside $spare_area"
}
puts "spares: [llength $samples] row samples inside the spare area, [llength $candidates] clear of the keep-outs"

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------
# Points on the pitch that stand on a row clear of the keep-outs, then points
# filled in where a row sample is still out of reach (flow/d0/spare_grid.py)

proc nearest_sample {x y} {
  set best {}
  set best_distance 1e30
  foreach sample $::candidates {
    lassign $sample sx sy
    set d [expr {hypot($sx - $x, $sy - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best $sample
    }
  }
  return $best
}

set sample_file    [file rootname $spare_map]_samples.txt
set candidate_file [file rootname $spare_map]_candidates.txt
set point_file     [file rootname $spare_map]_points.txt
foreach {file list} [list $sample_file $samples $candidate_file $candidates] {
  set handle [open $file w]
  foreach sample $list {
    puts $handle [format "%.3f %.3f" {*}$sample]
  }
  close $handle
}
puts [exec python3 flow/d0/spare_grid.py $sample_file $candidate_file $point_file \
  --area {*}$spare_area --pitch {*}[lrange [concat $spare_pitch $spare_pitch] 0 1] --reach $spare_reach]
set points {}
set point_in [open $point_file]
foreach line [split [string trim [read $point_in]] "\n"] {
  lappend points $line
}
close $point_in

# ----------------------------------------------------------------------------
# Clock and scan enable of each spare flop
# ----------------------------------------------------------------------------
# A module holds one spare flop for each clock whose flops lie within its
# reach, found through any clock gate, so that a module beside the APB
# slave's pclk logic can serve either clock. Each spare flop takes the scan
# enable net of the nearest flop of its clock, a leaf of the scan enable tree.

proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "spares: clock net [$net getName] reaches no port"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [um $x] [um $y] [clock_port [[$inst findITerm CLK] getNet]]]
  }
}

# Flops of one clock, nearest first, with their distances
proc nearest_flops {x y port count} {
  set ranked {}
  foreach entry $::flops {
    lassign $entry inst fx fy flop_port
    if {$flop_port eq $port} {
      lappend ranked [list $inst [expr {hypot($fx - $x, $fy - $y)}]]
    }
  }
  lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]
}

proc module_clocks {x y} {
  set ports {}
  set nearest_port {}
  set nearest_distance 1e30
  foreach entry $::flops {
    lassign $entry inst fx fy port
    set d [expr {hypot($fx - $x, $fy - $y)}]
    if {$d <= $::spare_reach && [lsearch -exact $ports $port] < 0} {
      lappend ports $port
    }
    if {$d < $nearest_distance} {
      set nearest_distance $d
      set nearest_port $port
    }
  }
  if {$ports eq {}} {
    set ports [list $nearest_port]
  }
  lsort $ports
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set spare_rows {}
set tie_nets {}

proc tie_cell {name master_name} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm [expr {[string match TIEHI* $master_name] ? "H" : "L"}]] connect $net
  $inst setDoNotTouch 1
  lappend ::tie_nets $net
  list $inst $net
}

# Chains as the placement stitched them: each scan flop's chain, and each
# chain's length, followed from its scan input port through buffers
proc scan_readers {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return $found
}

set chain_of {}
set chain_length {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next [scan_readers $net]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    dict set chain_of [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}

# A spare flop joins the shortest chain of its clock, after that chain's
# flop nearest to it, so the chains stay even. The chains are stitched again
# after the tree.
proc join_chain {inst port x y} {
  set shortest {}
  foreach entry [nearest_flops $x $y $port 100000] {
    set name [[lindex $entry 0] getName]
    if {![dict exists $::chain_of $name]} continue
    set chain [dict get $::chain_of $name]
    if {$shortest eq {} || [dict get $::chain_length $chain] < [dict get $::chain_length $shortest]} {
      set shortest $chain
    }
  }
  foreach entry [nearest_flops $x $y $port 100000] {
    set candidate [lindex $entry 0]
    if {![dict exists $::chain_of [$candidate getName]]} continue
    if {[dict get $::chain_of [$candidate getName]] != $shortest} continue
    set net [[$candidate findITerm QN] getNet]
    set links [scan_readers $net]
    if {[llength $links] != 1} continue
    set link [lindex $links 0]
    set link_net [$link getNet]
    set next_net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $link disconnect
    $link connect $next_net
    [$inst findITerm QN] connect $next_net
    [$inst findITerm SI] connect $link_net
    dict set ::chain_of [$inst getName] $shortest
    dict incr ::chain_length $shortest
    return
  }
  error "spares: no scan link for [$inst getName]"
}

# Every input of a gate onto one tie net
proc spare_gate {name master_name tie_net group} {
  set master [master $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
  }
  $inst setDoNotTouch 1
  lappend ::spare_rows [list $inst $master_name $group -]
  return $inst
}

# Input pins on a net
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A flop's D onto the low tie, its clock onto the port's net and its scan
# enable onto the nearest flop's. A revision that sets spare_scan_fanout
# takes the nearest flop whose enable net is still below that bound, so the
# spare keeps the scan_en tree within the placement's fanout bound.
proc spare_flop {name master_name tie_net group port x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  set nearest [lindex [nearest_flops $x $y $port 1] 0 0]
  if {[info exists ::spare_scan_fanout]} {
    foreach entry [nearest_flops $x $y $port 100000] {
      set candidate [lindex $entry 0]
      if {[net_loads [[$candidate findITerm SE] getNet]] < $::spare_scan_fanout} {
        set nearest $candidate
        break
      }
    }
  }
  [$inst findITerm CLK] connect [[$::block findBTerm $port] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$inst findITerm D] connect $tie_net
  join_chain $inst $port $x $y
  lappend ::spare_rows [list $inst $master_name $group $port]
  return $inst
}

# Cells of a group in a block of rows about a point, so the legalizer only
# slides them into the nearest free sites
proc place_group {insts x y} {
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
  }
  set lines [expr {max(1, int(ceil(sqrt($width / (4.0 * $::row_height)))))}]
  set line_width [expr {$width / $lines + 0.5}]
  set cursor_x [expr {$x - $line_width / 2}]
  set cursor_y [expr {$y - $lines * $::row_height / 2}]
  set used 0.0
  foreach inst $insts {
    set cell_width [um [[$inst getMaster] getWidth]]
    if {$used + $cell_width > $line_width} {
      set used 0.0
      set cursor_y [expr {$cursor_y + $::row_height}]
    }
    $inst setLocation [expr {round(($cursor_x + $used) * $::dbu)}] [expr {round($cursor_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set used [expr {$used + $cell_width}]
  }
}

# Cells of a larger group on an even lattice over a box twice as wide as
# high, whose area the group fills to the given density. A compact cluster
# beside the configuration block took the rows there to 90% and overflowed
# the router at the SRAM channel's mouth.
proc spread_group {insts x y density} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * $::row_height}]
  }
  set box_width  [expr {sqrt(2.0 * $area / $density)}]
  set box_height [expr {$area / $density / $box_width}]
  set count   [llength $insts]
  set columns [expr {int(ceil(sqrt(2.0 * $count)))}]
  set lines   [expr {int(ceil(double($count) / $columns))}]
  set index 0
  foreach inst $insts {
    set cell_x [expr {$x - $box_width / 2 + ($index % $columns + 0.5) * $box_width / $columns}]
    set cell_y [expr {$y - $box_height / 2 + ($index / $columns + 0.5) * $box_height / $lines}]
    $inst setLocation [expr {round($cell_x * $::dbu)}] [expr {round($cell_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "spares: %d cells spread over %.1f by %.1f um" $count $box_width $box_height]
}

# ----------------------------------------------------------------------------
# Grid modules
# ----------------------------------------------------------------------------

set module_index 0
foreach point $points {
  lassign $point x y
  set group [format "grid%02d" $module_index]
  set prefix "spare_$group"
  lassign [tie_cell ${prefix}_tiehi $tie_high] high_inst high_net
  lassign [tie_cell ${prefix}_tielo $tie_low] low_inst low_net
  lappend spare_rows [list $high_inst $tie_high $group -] [list $low_inst $tie_low $group -]
  set insts [list $high_inst $low_inst]
  foreach {suffix master_name tie} $spare_module {
    set net [expr {$tie eq "hi" ? $high_net : $low_net}]
    if {$suffix eq "flop"} {
      foreach port [module_clocks $x $y] {
        lappend insts [spare_flop ${prefix}_flop_$port $master_name $net $group $port $x $y]
      }
    } else {
      lappend insts [spare_gate ${prefix}_$suffix $master_name $net $group]
    }
  }
  place_group $insts $x $y
  incr module_index
}

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
# One block of larger spares beside the logic that the anchor names. A tie
# pair serves every sixteen gates, alternating high and low by gate.

set anchor_x 0.0
set anchor_y 0.0
set anchor_count 0
foreach inst [$block getInsts] {
  if {[string match $spare_anchor [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set anchor_x [expr {$anchor_x + [um $x]}]
    set anchor_y [expr {$anchor_y + [um $y]}]
    incr anchor_count
  }
}
if {$anchor_count == 0} {
  error "spares: no placed instance matches $spare_anchor"
}
lassign [concat $spare_cluster_shift 0 0] shift_x shift_y
set anchor_x [expr {$anchor_x / $anchor_count + $shift_x}]
set anchor_y [expr {$anchor_y / $anchor_count + $shift_y}]
lassign [nearest_sample $anchor_x $anchor_y] cluster_x cluster_y
puts [format "spares: cluster at %.1f %.1f um, %.1f %.1f um from the centre of %d cells of %s" \
  $cluster_x $cluster_y $shift_x $shift_y $anchor_count $spare_anchor]

set insts {}
set gate_index 0
foreach {master_name count} $spare_cluster {
  set kind [string tolower [lindex [split $master_name _] 0]]
  for {set index 0} {$index < $count} {incr index} {
    if {$gate_index % 16 == 0} {
      set pair [expr {$gate_index / 16}]
      lassign [tie_cell [format "spare_cluster_tiehi%02d" $pair] $tie_high] high_inst high_net
      lassign [tie_cell [format "spare_cluster_tielo%02d" $pair] $tie_low] low_inst low_net
      lappend spare_rows [list $high_inst $tie_high cluster -] [list $low_inst $tie_low cluster -]
      lappend insts $high_inst $low_inst
    }
    set net [expr {$gate_index % 2 ? $low_net : $high_net}]
    lappend insts [spare_gate spare_cluster_${kind}_$index $master_name $net cluster]
    incr gate_index
  }
}
spread_group $insts $cluster_x $cluster_y $spare_cluster_density

# ----------------------------------------------------------------------------
# Legal placement and map
# ----------------------------------------------------------------------------

# Tie nets are held once every input is on them
foreach net $tie_nets {
  $net setDoNotTouch 1
}

detailed_placement
check_placement

set map [open $spare_map w]
puts $map "instance,cell,group,clock,x_um,y_um"
foreach row $spare_rows {
  lassign $row inst master_name group clock
  lassign [$inst getLocation] x y
  puts $map [format "%s,%s,%s,%s,%.3f,%.3f" [$inst getName] $master_name $group $clock [um $x] [um $y]]
}
close $map
puts "spares: [llength $spare_rows] cells, [llength $points] grid modules and a cluster, map $spare_map"
