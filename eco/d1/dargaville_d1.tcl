# ============================================================================
# dargaville_d1.tcl
# Top D1 connections: a STATUS write ends with an error
# ============================================================================
# D1_START_DB is the routed D0 top, D1_SPARES its spare list, D1_STATUS_HIT
# the nets that find_nets.py found equal to the STATUS address decode,
# D1_OUTPUT the stem of this round's results.

set result $::env(D1_OUTPUT)
source flow/pipe/corners.tcl
source eco/c1/counter_sum.tcl
source eco/d1/spare_edits.tcl
read_db $::env(D1_START_DB)
set block [ord::get_db_block]
read_spares $block $::env(D1_SPARES)

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Combinational cells behind a register's D input, up to registers and ports
proc d_cone {flop} {
  set cone [dict create]
  set queue [list [[$flop findITerm D] getNet]]
  while {$queue ne {}} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [is_sequential $driver] || [dict exists $cone [$driver getName]]} {
      continue
    }
    dict set cone [$driver getName] $driver
    foreach iterm [input_iterms $driver] {
      lappend queue [$iterm getNet]
    }
  }
  return $cone
}

proc listed_net {file_name polarity} {
  set handle [open $file_name]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^#} $line] || $line eq ""} {
      continue
    }
    lassign $line name net_polarity
    if {$net_polarity eq $polarity} {
      set net [[ord::get_db_block] findNet [plain_name $name]]
      if {$net eq "NULL"} {
        error "$name of $file_name is not in the database"
      }
      return $net
    }
  }
  error "no $polarity net in $file_name"
}

# ----------------------------------------------------------------------------
# Error of a STATUS write
# ----------------------------------------------------------------------------
# The access's error register loads the OR of the address decode's misses.
# The STATUS hit that enters that OR becomes status_hit & ~access_write, so
# that a write to STATUS counts as a miss. Its other loads (the read data)
# keep the plain hit.

set error_flop [$block findInst {u_registers.read_error$_DFFE_PP_}]
if {$error_flop eq "NULL"} {
  error "no read_error register"
}
set cone [d_cone $error_flop]
set status_hit [listed_net $::env(D1_STATUS_HIT) true]
set hit_pin {}
foreach iterm [net_loads $status_hit] {
  set inst [$iterm getInst]
  if {![dict exists $cone [$inst getName]]} {
    continue
  }
  foreach load [net_loads [[output_iterm $inst] getNet]] {
    set next [$load getInst]
    if {$next ne $error_flop && ![dict exists $cone [$next getName]]} {
      error "[$inst getName] also feeds [$next getName], outside the error register's cone"
    }
  }
  lappend hit_pin $iterm
}
if {[llength $hit_pin] != 1} {
  error "[llength $hit_pin] loads of [$status_hit getName] lead to the error register"
}
set hit_pin [lindex $hit_pin 0]
puts "STATUS hit [$status_hit getName] enters the error register's cone at\
  [[$hit_pin getInst] getName]/[[$hit_pin getMTerm] getName] ([master_name [$hit_pin getInst]])"

# The write strobe, in the polarity that needs no inverter where a net of
# its tree stays on M1 to M4, since a reroute above M4 would change V4
set write_flop [$block findInst {u_bridge.access_write$_DFF_P_}]
set write_tree [signal_tree [[$write_flop findITerm QN] getNet] 0]
lassign [iterm_centre $hit_pin] hit_x hit_y
set strobe {}
foreach wanted {0 1} {
  set best_distance 1e30
  dict for {name entry} $write_tree {
    lassign $entry net polarity
    if {$polarity != $wanted || ![within_routing_layers $net]} {
      continue
    }
    lassign [inst_centre [net_driver $net]] x y
    set distance [expr {abs($x - $hit_x) + abs($y - $hit_y)}]
    if {$distance < $best_distance} {
      set strobe [list $net $polarity]
      set best_distance $distance
    }
  }
  if {$strobe ne {}} {
    break
  }
}
if {$strobe eq {}} {
  error "no net of the write strobe's tree stays on M1 to M4"
}
lassign $strobe write_net write_is_true
puts "write strobe [$write_net getName], [expr {$write_is_true ? "access_write" : "inverted"}],\
  top layer M[top_wire_layer $write_net]"

set and_spare [nearest_spare {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L} $hit_x $hit_y]
if {$write_is_true} {
  lassign [inst_centre [lindex [dict get $d1_spares $and_spare] 0]] x y
  set inverter_spare [nearest_spare {INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L} $x $y]
  set write_n [use_spare $inverter_spare access_read [list A $write_net] [net_loads $write_net]]
} else {
  set write_n $write_net
}
set status_read [use_spare $and_spare status_read_hit [list A $status_hit B $write_n] \
  [list $hit_pin [output_iterm [net_driver $status_hit]]]]
move_pin $hit_pin $status_read

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

hold_free_spares
write_spare_lists $result.spares_used.csv $result.spare_map.csv
write_changed_nets $result.nets.txt
write_db $result.odb
write_def $result.def
