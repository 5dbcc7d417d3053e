# ============================================================================
# counter_sum.tcl
# Write data plus increment at every counter's load path
# ============================================================================
# Both C1 rounds find, in the routed C0 database, the pins where the write
# data enters each counter bit's load logic, build one 32-bit sum of the
# write data and the addressed counter's increment, and connect the sum to
# those pins in place of the write data.

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Instance names keep the escapes of their bus brackets; patterns match the
# plain name
proc plain_name {name} {
  string map {\\ {}} $name
}

proc master_name {inst} {
  [$inst getMaster] getName
}

# Registers, clock gates, latches and macros end a combinational cone
proc is_sequential {inst} {
  expr {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [master_name $inst]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [master_name $inst]
}

proc is_inverter {inst} {
  regexp {^INV} [master_name $inst]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets that carry one signal through repeaters and inverters, each with its
# polarity (1 true, 0 inverted) against the root net
proc signal_tree {root_net {root_polarity 1}} {
  set tree [dict create [$root_net getName] [list $root_net $root_polarity]]
  set queue [list [list $root_net $root_polarity]]
  while {$queue ne {}} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        continue
      }
      if {[is_repeater $inst]} {
        set next_polarity $polarity
      } elseif {[is_inverter $inst]} {
        set next_polarity [expr {1 - $polarity}]
      } else {
        continue
      }
      set out [[output_iterm $inst] getNet]
      if {$out ne "NULL" && ![dict exists $tree [$out getName]]} {
        dict set tree [$out getName] [list $out $next_polarity]
        lappend queue [list $out $next_polarity]
      }
    }
  }
  return $tree
}

# The net of a tree with the given polarity that has the most logic loads
proc tree_tap {tree polarity} {
  set best NULL
  set best_loads -1
  dict for {name entry} $tree {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} {
      continue
    }
    set loads 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {!([is_repeater $inst] || [is_inverter $inst])} {
        incr loads
      }
    }
    if {$loads > $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  return $best
}

# Combinational cells behind the given input pins, up to registers, ports
# and the nets of the tree
proc fanin_cone {iterms tree} {
  set cone [dict create]
  set queue {}
  foreach iterm $iterms {
    lappend queue [$iterm getNet]
  }
  set seen [dict create]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [dict exists $tree [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_sequential $driver]} {
      continue
    }
    dict set cone [$driver getName] $driver
    foreach iterm [input_iterms $driver] {
      lappend queue [$iterm getNet]
    }
  }
  return $cone
}

# Register input pins that a cell reaches through combinational logic
proc fanout_endpoints {inst} {
  set ends [dict create]
  set queue [list $inst]
  set seen [dict create]
  while {$queue ne {}} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    set out [output_iterm $cell]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [net_loads [$out getNet]] {
      set load [$iterm getInst]
      if {[is_sequential $load]} {
        dict set ends "[plain_name [$load getName]]/[[$iterm getMTerm] getName]" 1
      } else {
        lappend queue $load
      }
    }
  }
  dict keys $ends
}

# ----------------------------------------------------------------------------
# Entry pins of the write data
# ----------------------------------------------------------------------------
# For one data bit: the counter registers' D pins, the tree of the write
# data bit, and a pattern that every counter D pin matches. A cell of the
# load cones whose every endpoint is a counter D pin belongs to the counters
# alone. Its inputs on the tree are entry pins. Where such a cell reads the
# data through a cell that also serves other registers, that shared cell is
# copied for the counters, with the sum in place of the data. Returns a list
# of {iterm polarity} entries and {iterm clone_of_inst} copies.
proc write_data_entries {d_iterms tree counter_pattern} {
  set cone [fanin_cone $d_iterms $tree]

  # Cells of the cone that read the data
  set reads [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      if {[dict exists $reads $name]} {
        continue
      }
      foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {[dict exists $tree [$net getName]]
            || ($driver ne "NULL" && [dict exists $reads [$driver getName]])} {
          dict set reads $name $inst
          set changed 1
          break
        }
      }
    }
  }

  set entries {}
  set copies {}
  dict for {name inst} $reads {
    set own 1
    foreach end [fanout_endpoints $inst] {
      if {![string match $counter_pattern $end]} {
        set own 0
        break
      }
    }
    if {!$own} {
      continue
    }
    foreach iterm [input_iterms $inst] {
      set net [$iterm getNet]
      set driver [net_driver $net]
      if {[dict exists $tree [$net getName]]} {
        lappend entries [list $iterm [lindex [dict get $tree [$net getName]] 1]]
      } elseif {$driver ne "NULL" && [dict exists $reads [$driver getName]]} {
        set shared 1
        foreach end [fanout_endpoints $driver] {
          if {![string match $counter_pattern $end]} {
            set shared 0
          }
        }
        if {!$shared} {
          lappend copies [list $iterm $driver]
        }
      }
    }
  }
  list $entries $copies
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set ::eco_cell_count 0
set ::eco_new_insts {}

proc eco_net {stem} {
  set block [ord::get_db_block]
  set name "${stem}_[incr ::eco_cell_count]"
  odb::dbNet_create $block c1_net_$name
}

# A new cell of the given master whose inputs are {pin net} pairs; returns
# its output net
proc eco_cell {master_name inputs {output_pin Y}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name "c1_eco_[incr ::eco_cell_count]"
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block c1_net_[incr ::eco_cell_count]]
  [$inst findITerm $output_pin] connect $out
  lappend ::eco_new_insts $inst
  return $out
}

proc and_gate {nets {drive 1}} {
  set width [llength $nets]
  if {$width == 0} {
    return ""
  }
  if {$width == 1} {
    return [lindex $nets 0]
  }
  set pins [lrange {A B C D E} 0 [expr {$width - 1}]]
  if {$drive > 1} {
    set masters {2 AND2x4_ASAP7_75t_R 3 AND3x2_ASAP7_75t_R 4 AND4x2_ASAP7_75t_R 5 AND5x2_ASAP7_75t_R}
  } else {
    set masters {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R 5 AND5x1_ASAP7_75t_R}
  }
  set inputs {}
  foreach pin $pins net $nets {
    lappend inputs $pin $net
  }
  eco_cell [dict get $masters $width] $inputs
}

proc xor_gate {a b {invert 0}} {
  set master [expr {$invert ? "XNOR2x1_ASAP7_75t_R" : "XOR2x1_ASAP7_75t_R"}]
  eco_cell $master [list A $a B $b]
}

proc inverter {net {master INVx1_ASAP7_75t_R}} {
  eco_cell $master [list A $net]
}

proc buffer {net} {
  eco_cell BUFx4_ASAP7_75t_R [list A $net]
}

# select ? one : zero, from both polarities of the select
proc mux_gate {select select_n one zero} {
  eco_cell AO22x1_ASAP7_75t_R [list A1 $select A2 $one B1 $select_n B2 $zero]
}

# One buffer for each data net, so that the sum's loads stay off the
# driver of the data
proc buffered {nets} {
  lmap net $nets {eco_cell BUFx2_ASAP7_75t_R [list A $net]}
}

# Sum bits first..31 of data plus a carry into bit first. Each bit selects
# between the data bit and its value after an increment, so that the late
# carry passes one gate. The increment flips a bit whose lower bits from
# first on are all 1, and those ANDs are formed in blocks of four so that no
# bit waits on a chain. Returns {bit {true inverted}}.
proc select_sum {data first carry polarities} {
  set sums [dict create]

  # AND of all data bits below each block, in at most two terms, so that
  # each bit's AND of the ones below it takes three levels of gates
  set blocks {}
  for {set base $first} {$base < 32} {incr base 4} {
    lappend blocks $base
  }
  set block_all {}
  foreach base [lrange $blocks 0 end-1] {
    lappend block_all [and_gate [lrange $data $base [expr {$base + 3}]]]
  }
  set block_below {}
  set first_five ""
  foreach base $blocks index [lsearch -all $blocks *] {
    if {$index <= 5} {
      set terms [list [and_gate [lrange $block_all 0 [expr {$index - 1}]] 2]]
      if {$index == 5} {
        set first_five [lindex $terms 0]
      }
    } else {
      set terms [list $first_five [and_gate [lrange $block_all 5 [expr {$index - 1}]] 2]]
    }
    lappend block_below [lsearch -all -inline -not -exact $terms ""]
  }

  # Each bit after an increment, and the select. The carry reaches every
  # bit, so each eight bits take a buffer and an inverter of their own.
  set base $first
  foreach all_below $block_below {
    for {set bit $base} {$bit <= min($base + 3, 31)} {incr bit} {
      if {($bit - $first) % 8 == 0} {
        set carry_true [buffer $carry]
        set carry_n [inverter $carry INVx3_ASAP7_75t_R]
      }
      set ones [concat $all_below [lrange $data $base [expr {$bit - 1}]]]
      if {$ones eq {}} {
        set flipped [inverter [lindex $data $bit]]
      } else {
        set flipped [xor_gate [lindex $data $bit] [and_gate $ones]]
      }
      set true_sum [mux_gate $carry_true $carry_n $flipped [lindex $data $bit]]
      set inverted_sum NULL
      if {[lsearch [dict get $polarities $bit] 0] >= 0} {
        set inverted_sum [inverter $true_sum]
      }
      dict set sums $bit [list $true_sum $inverted_sum]
    }
    incr base 4
  }
  return $sums
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the pins on its nets, found by
# a few passes of averaging; legalization then moves it to a free site.

proc place_new_cells {} {
  set block [ord::get_db_block]
  set place [dict create]
  foreach inst $::eco_new_insts {
    set ::eco_is_new([$inst getName]) 1
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $::eco_new_insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          set name [$cell getName]
          if {[info exists ::eco_is_new($name)]} {
            if {![dict exists $place $name]} {
              continue
            }
            lassign [dict get $place $name] x y
          } else {
            lassign [$cell getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set place [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
  foreach inst $::eco_new_insts {
    if {![dict exists $place [$inst getName]]} {
      error "no place for [$inst getName]"
    }
    lassign [dict get $place [$inst getName]] x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
