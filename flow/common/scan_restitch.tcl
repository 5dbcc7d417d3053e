# ============================================================================
# scan_restitch.tcl
# Restitch scan chains in clock tree order
# ============================================================================
# The chains stitched at placement join flops by location, and so most links
# join flops on different clock leaves. With 5% derates on the part of the
# tree that two leaves do not share, each such link needs hold buffers.
# Once the tree is built, the flops of each tree are ordered depth first
# through it, so that consecutive flops share a leaf and consecutive leaves
# share the deepest branch, nearest first at each branch. Each entry of
# scan_trees names a clock port and the chains that take equal shares of
# its tree's order.

set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Tree order
# ----------------------------------------------------------------------------

# Nearest first from the last flop taken: each entry is {item position}
proc nearest_first {entries start} {
  set order {}
  set here $start
  while {[llength $entries] > 0} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $entries {
      set d [distance [lindex $entry 1] $here]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend order $entry
    set here [lindex $entry 1]
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# The flops on a clock net, then each branch below it, nearest first
proc tree_order {net} {
  set sinks {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list $inst [inst_centre $inst]]
      }
      continue
    }
    if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend branches [list [$output getNet] [inst_centre $inst]]
      }
    }
  }

  foreach entry [nearest_first $sinks $::tree_position] {
    lappend ::tree_flops [lindex $entry 0]
    set ::tree_position [lindex $entry 1]
  }
  while {[llength $branches] > 0} {
    set entry [lindex [nearest_first $branches $::tree_position] 0]
    set branches [lsearch -all -inline -not -exact $branches $entry]
    tree_order [lindex $entry 0]
  }
}

proc flops_of_tree {port} {
  set ::tree_flops {}
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set ::tree_position [list [$box xMin] [$box yMin]]
  tree_order [$bterm getNet]
  return $::tree_flops
}

set tree_orders {}
set listed {}
foreach {clock chains} $scan_trees {
  set order [flops_of_tree $clock]
  dict set tree_orders $clock $order
  set listed [concat $listed $order]
}

# Every scan flop on exactly one tree
set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed] || [llength $listed] != $flop_count} {
  error "scan restitch: [llength $listed] flops on the trees, [llength [lsort -unique $listed]] distinct, $flop_count in the design"
}

# ----------------------------------------------------------------------------
# Old links
# ----------------------------------------------------------------------------

# The net after a port's buffer, where the chain starts
proc chain_head {port} {
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan restitch: $port reaches [llength $loads] pins"
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_scan_flop $inst]} {
      return $net
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      error "scan restitch: $port reaches [$inst getName]"
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# The input pin of the output port's buffer, where the chain ends
proc chain_tail {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        error "scan restitch: $port is driven by [$inst getName]"
      }
      return [$inst findITerm A]
    }
  }
  error "scan restitch: $port has no buffer"
}

set heads {}
set tails {}
foreach {clock chains} $scan_trees {
  foreach chain $chains {
    dict set heads $chain [chain_head "scan_in\[$chain\]"]
    dict set tails $chain [chain_tail "scan_out\[$chain\]"]
  }
}

foreach inst $listed {
  [$inst findITerm SI] disconnect
}
dict for {chain tail} $tails {
  $tail disconnect
}

# Buffers left with nothing to drive, such as repair buffers on old links.
# The scan input ports' own buffers stay, and so do spare cells, whose
# pattern SPARE_CELLS gives.
set head_nets [dict values $heads]
set spare_cells [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : ""}]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {$spare_cells ne "" && [string match $spare_cells [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL"} {
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
      if {[lsearch -exact $head_nets $net] >= 0} continue
      if {[llength [$net getITerms]] > 1} continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}

# ----------------------------------------------------------------------------
# New links
# ----------------------------------------------------------------------------

# A first synchronizer stage may not end a chain, since the scan output would
# then read it in every mode
proc last_not_synchronizer {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "scan restitch: a chain holds only synchronizer stages"
  }
  concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]
}

set cross_leaf 0
# With SCAN_END_NEAR_PORT set, the flop of the chain nearest its scan output
# port's buffer ends the chain. Tree order alone can end a chain far from
# its port: D0's top ended chain 16 on a crossbar flop 560 ps of wire and
# buffers from scan_out[16].
proc end_near_port {chain order} {
  set tail_box [[[dict get $::tails $chain] getInst] getBBox]
  set tail [list [$tail_box xMin] [$tail_box yMin]]
  set best -1
  set best_distance 1e30
  set index 0
  foreach inst $order {
    if {![string match *first_stage* [$inst getName]]} {
      set d [distance [inst_centre $inst] $tail]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
    }
    incr index
  }
  if {$best < 0} {
    return $order
  }
  concat [lreplace $order $best $best] [list [lindex $order $best]]
}

proc restitch {chain order} {
  set order [last_not_synchronizer $order]
  if {[info exists ::env(SCAN_END_NEAR_PORT)] && $::env(SCAN_END_NEAR_PORT) ne ""} {
    set order [end_near_port $chain $order]
  }
  set previous [dict get $::heads $chain]
  set previous_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr ::cross_leaf
    }
    set previous_leaf $leaf
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  [dict get $::tails $chain] connect $previous
  puts "scan restitch: chain $chain, [llength $order] flops"
}

foreach {clock chains} $scan_trees {
  set order [dict get $tree_orders $clock]
  set total [llength $order]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last  [expr {($part + 1) * $total / $parts - 1}]
    restitch [lindex $chains $part] [lrange $order $first $last]
  }
}
puts "scan restitch: $removed buffers on old links removed, $cross_leaf links between leaves"

# Spare flops are left free for the tree builder and held from here on, so
# that no repair sizes or removes them
if {$spare_cells ne ""} {
  set held 0
  foreach inst [$block getInsts] {
    if {[string match $spare_cells [$inst getName]] && [is_scan_flop $inst]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "scan restitch: $held spare flops held"
}
