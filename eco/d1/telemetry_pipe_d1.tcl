# ============================================================================
# telemetry_pipe_d1.tcl
# Partition D1 connections: error counters stop at all ones
# ============================================================================
# D1_START_DB is the routed D0 partition, D1_SPARES its spare list and
# D1_OUTPUT the stem of this round's results.

set result $::env(D1_OUTPUT)
source flow/pipe/corners.tcl
source eco/c1/counter_sum.tcl
source eco/c1/round.tcl
source eco/d1/spare_edits.tcl
read_db $::env(D1_START_DB)
set block [ord::get_db_block]
read_spares $block $::env(D1_SPARES)

# ----------------------------------------------------------------------------
# All-ones detect
# ----------------------------------------------------------------------------
# The counter's load logic shares one carry chain between the write sum and
# the increment: a net of that chain equals the AND of bits 0 to 30 only
# while the counter is not written, and its arrival follows config_addr
# through the write select (116 ps short at the clock gate in the first
# round). The detect is therefore built from spares on the count bits: the
# bit's true value where D0 already inverts its QN, else a spare inverter,
# then a tree of spare AND gates.

set inverters {INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L XOR2x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L}
set and_gates {
  5 {AND5x1_ASAP7_75t_L}
  4 {AND4x1_ASAP7_75t_L AND4x2_ASAP7_75t_L}
  3 {AND3x1_ASAP7_75t_L AND3x2_ASAP7_75t_L}
  2 {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L}
}

# The nearest tie-high net within M4, for a spare XOR that serves as an
# inverter
proc tie_high_net {x y} {
  set best NULL
  set best_distance 1e30
  dict for {name entry} $::d1_spares {
    lassign $entry inst master
    if {![string match TIEHI* $master]} {
      continue
    }
    set net [[output_iterm $inst] getNet]
    if {![within_routing_layers $net]} {
      continue
    }
    lassign [inst_centre $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The true value of a count bit: an inverter of its QN that D0 already has,
# or a spare one
proc true_bit {flop function} {
  set qn_pin [$flop findITerm QN]
  set qn [$qn_pin getNet]
  foreach iterm [net_loads $qn] {
    set inst [$iterm getInst]
    if {[is_inverter $inst] && [lsearch -exact $::d1_used [$inst getName]] < 0} {
      set net [[output_iterm $inst] getNet]
      if {$net ne "NULL" && [within_routing_layers $net]} {
        return $net
      }
    }
  }
  lassign [iterm_centre $qn_pin] x y
  set spare [nearest_spare $::inverters $x $y]
  set master [lindex [dict get $::d1_spares $spare] 1]
  if {[string match XOR* $master]} {
    lassign [inst_centre [lindex [dict get $::d1_spares $spare] 0]] sx sy
    return [use_spare $spare $function [list A $qn B [tie_high_net $sx $sy]] [list $qn_pin]]
  }
  use_spare $spare $function [list A $qn] [list $qn_pin]
}

# AND of a list of nets by spare gates near the nets' drivers, the widest
# free gate first; a single net left over passes to the next level
proc and_tree {nets function} {
  set level 0
  while {[llength $nets] > 1} {
    incr level
    set next {}
    set index 0
    while {[llength $nets] > 1} {
      set spare {}
      foreach width {5 4 3 2} {
        if {$width > [llength $nets]} {
          continue
        }
        set group [lrange $nets 0 [expr {$width - 1}]]
        set drivers [lmap net $group {output_iterm [net_driver $net]}]
        lassign [centroid $drivers] x y
        set spare [nearest_spare [dict get $::and_gates $width] $x $y 0]
        if {$spare ne {}} {
          break
        }
      }
      if {$spare eq {}} {
        error "$function: no free AND gate"
      }
      set nets [lrange $nets $width end]
      set inputs {}
      foreach pin {A B C D E} net $group {
        if {$net ne ""} {
          lappend inputs $pin $net
        }
      }
      lappend next [use_spare $spare ${function}_${level}_$index $inputs $drivers]
      incr index
    }
    set nets [concat $next $nets]
  }
  return [lindex $nets 0]
}

# ----------------------------------------------------------------------------
# Error counters
# ----------------------------------------------------------------------------
# The clock gate's enable is an OR of the counter's write, its event and
# the reset. The event input moves to event & ~all_ones.

set names {2 MALFORMED 3 DISCARDED}
foreach {counter name} $names {
  set function [string tolower $name]
  set gate [$block findInst "u_config.g_counter\\\[$counter\\\].u_gate.gate_cell"]
  if {$gate eq "NULL"} {
    error "$name: no clock gate"
  }
  set enable [[$gate findITerm ENA] getNet]
  set enable_or [net_driver $enable]
  set event [gate_event $gate u_config]
  if {[lsearch -exact [origin_blocks $event] u_extractor] < 0} {
    error "$name: the event [$event getName] does not come from the extractor"
  }
  set event_pin {}
  foreach iterm [input_iterms $enable_or] {
    if {[$iterm getNet] eq $event} {
      set event_pin $iterm
    }
  }
  puts "$name: enable [$enable getName] at [$enable_or getName], event [$event getName]"

  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [$block findInst "u_config.g_counter\\\[$counter\\\].count\\\[$bit\\\]\$_SDFF_PP0_"]
    if {$flop eq "NULL"} {
      error "$name: no flop of bit $bit"
    }
    lappend bits [true_bit $flop ${function}_bit$bit]
  }
  set all_ones [and_tree $bits ${function}_ones]

  lassign [iterm_centre $event_pin] x y
  set spare [nearest_spare {INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L XOR2x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L} $x $y]
  set master [lindex [dict get $d1_spares $spare] 1]
  set inputs [list A $all_ones]
  if {[string match XOR* $master]} {
    lassign [inst_centre [lindex [dict get $d1_spares $spare] 0]] sx sy
    lappend inputs B [tie_high_net $sx $sy]
  }
  set not_all_ones [use_spare $spare ${function}_not_ones $inputs [list $event_pin]]
  set spare [nearest_spare {AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L} $x $y]
  set counting [use_spare $spare ${function}_counting [list A $event B $not_all_ones] [list $event_pin]]
  move_pin $event_pin $counting
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

hold_free_spares
write_spare_lists $result.spares_used.csv $result.spare_map.csv
write_changed_nets $result.nets.txt
write_db $result.odb
write_def $result.def
