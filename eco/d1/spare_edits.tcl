# ============================================================================
# spare_edits.tcl
# Connection of spare cells in a metal-only round
# ============================================================================
# A metal-only round changes connections alone: no cell is added, removed,
# moved, resized or swapped. D0 holds every spare gate and tie net
# dont_touch, and the database refuses to change the pins of a held net, so
# the hold is lifted from the chosen spares and their tie nets before the
# change and set again on every spare still free after it.

set d1_spares      [dict create]
set d1_used        {}
set d1_records     {}
set d1_avoided     {}
set d1_changed     [dict create]
set d1_tie_nets    [dict create]
set d1_net_counter 0

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

# The spares that D0 inserted, by name, from its spare list; each must still
# stand in the database as listed
proc read_spares {block file_name} {
  set handle [open $file_name]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name master group clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare $name of $file_name is not in the database"
    }
    if {[master_name $inst] ne $master} {
      error "spare $name is [master_name $inst], listed as $master"
    }
    dict set ::d1_spares $name [list $inst $master $group $clock]
  }
  close $handle

  # Spares passed over on purpose, each for a reason that the round's
  # settings give
  if {[info exists ::env(D1_SPARE_AVOID)]} {
    foreach name $::env(D1_SPARE_AVOID) {
      if {![dict exists $::d1_spares $name]} {
        error "avoided spare $name is not a spare"
      }
      lappend ::d1_avoided $name
    }
  }
  puts "D1 round: [dict size $::d1_spares] spares listed"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc iterm_centre {iterm} {
  inst_centre [$iterm getInst]
}

# The mean place of a list of instance pins, in database units
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# The highest routing level of a net's wires; 0 for a net without wires
proc top_wire_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set top [$layer getRoutingLevel]
    }
  }
  return $top
}

# The changed nets get their new wires on M1 to M4 alone. A net whose wires
# rise above M4 keeps them, but the router is more likely to route it anew,
# so nets within M4 are preferred wherever there is a choice.
set d1_top_level 4

proc within_routing_layers {net} {
  expr {[top_wire_layer $net] <= $::d1_top_level}
}

# The free spare of one of the given cells nearest a point, or {} if none
# is free. A spare whose tie net rises above M4 is passed over, since that
# net is routed anew once a pin leaves it.
proc nearest_spare {masters x y {must 1}} {
  set best [nearest_spare_within $masters $x $y 1]
  if {$best eq {} && $must} {
    error "no free spare of $masters"
  }
  return $best
}

proc nearest_spare_within {masters x y low_ties} {
  set best {}
  set best_distance 1e30
  dict for {name entry} $::d1_spares {
    lassign $entry inst master
    if {[lsearch -exact $masters $master] < 0 || [lsearch -exact $::d1_used $name] >= 0
        || [lsearch -exact $::d1_avoided $name] >= 0} {
      continue
    }
    set tie_high_level 0
    foreach iterm [input_iterms $inst] {
      if {![within_routing_layers [$iterm getNet]]} {
        set tie_high_level 1
      }
    }
    if {$low_ties && $tie_high_level} {
      continue
    }
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc mark_changed {net} {
  dict set ::d1_changed [$net getName] $net
}

proc new_net {function} {
  incr ::d1_net_counter
  set net [odb::dbNet_create [ord::get_db_block] "d1_net_${::d1_net_counter}_$function"]
  $net setSigType SIGNAL
  mark_changed $net
  return $net
}

# Takes a spare for a function: its inputs leave their tie nets for the
# given nets, and its output drives a new net, which is returned. The
# distance is the Manhattan distance in um from the spare to the mean place
# of the pins that it serves.
proc use_spare {name function inputs {served {}}} {
  lassign [dict get $::d1_spares $name] inst master group
  lappend ::d1_used $name
  $inst setDoNotTouch 0
  foreach iterm [input_iterms $inst] {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    mark_changed $tie
    dict set ::d1_tie_nets [$tie getName] $tie
  }
  set connected {}
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name ($master) has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    # Another module's tie net is held too
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
    $iterm connect $net
    mark_changed $net
    lappend connected $pin
  }
  foreach iterm [input_iterms $inst] {
    if {[lsearch -exact $connected [[$iterm getMTerm] getName]] < 0} {
      error "$name: input [[$iterm getMTerm] getName] left on its tie net"
    }
  }
  set output [new_net $function]
  [output_iterm $inst] connect $output

  set distance 0.0
  if {$served ne {}} {
    lassign [centroid $served] x y
    lassign [inst_centre $inst] sx sy
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set distance [expr {(abs($sx - $x) + abs($sy - $y)) / $units}]
  }
  lappend ::d1_records [list $name $master $group $function $distance]
  puts [format "D1 round: %-30s %-22s %-8s %-44s %6.1f um" $name $master $group $function $distance]
  return $output
}

# Moves a load pin from its net to another
proc move_pin {iterm net} {
  mark_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
}

# Every spare still free, and its tie nets, is held again
proc hold_free_spares {} {
  set held 0
  dict for {name entry} $::d1_spares {
    if {[lsearch -exact $::d1_used $name] >= 0} {
      continue
    }
    # Spare flops stay free of the hold, as D0 left them
    lassign $entry inst master group clock
    if {$clock ne "-"} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [input_iterms $inst] {
      [$iterm getNet] setDoNotTouch 1
    }
    incr held
  }
  puts "D1 round: $held free spare gates and tie cells held again"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The spares used, with their new function, and the map of those still free
proc write_spare_lists {used_file free_file} {
  set handle [open $used_file w]
  puts $handle "instance,cell,group,function,distance_um"
  foreach record $::d1_records {
    lassign $record name master group function distance
    puts $handle [format "%s,%s,%s,%s,%.2f" $name $master $group $function $distance]
  }
  close $handle

  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $free_file w]
  puts $handle "instance,cell,group,clock,x_um,y_um"
  dict for {name entry} $::d1_spares {
    if {[lsearch -exact $::d1_used $name] >= 0} {
      continue
    }
    lassign $entry inst master group clock
    lassign [$inst getLocation] x y
    puts $handle [format "%s,%s,%s,%s,%.3f,%.3f" $name $master $group $clock \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  close $handle
}

# A tapped net keeps its wires, and the router's session joins the new pins
# to them, so it keeps its D0 route. A tie net that lost pins is routed anew:
# its old wire still lands on the pins that left, which shuts them to their
# new nets. The list goes to the router's session.
proc write_changed_nets {file_name} {
  set handle [open $file_name w]
  dict for {name net} $::d1_changed {
    if {[dict exists $::d1_tie_nets $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $handle $name
  }
  close $handle
  puts "D1 round: [dict size $::d1_changed] nets to route"
}
