# ============================================================================
# scan_stitch.tcl
# Stitch the top's own scan flops into chains 16 to 20
# ============================================================================
# Chains 0 to 15 lie inside the partitions. The top's clk flops form chains
# 16 to 19, one for each band of the east region from south to north; its
# pclk flops (APB slave and its reset synchronizer) form chain 20, so no
# chain mixes the two clocks. SDFH has only QN, so each link inverts.

set block [ord::get_db_block]

proc flop_entry {inst} {
  set box [$inst getBBox]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan stitch: [$inst getName] is not placed"
  }
  if {[regexp {^(u_apb_slave|u_apb_reset_sync)\.} [$inst getName]]} {
    lappend apb_flops [flop_entry $inst]
  } else {
    lappend core_flops [flop_entry $inst]
  }
}

# A first synchronizer stage may not end a chain, since the scan output would
# then read it in every mode
proc last_not_synchronizer {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index 0] getName]]} break
  }
  if {$index < 0} {
    error "scan stitch: a chain holds only synchronizer stages"
  }
  concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]
}

# North along the west half of a band, back south along the east half
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $flops $half end]]]
  last_not_synchronizer $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set tie_nets {}
proc stitch {chain order} {
  set block $::block
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the top's scan outputs low: take the port off the tie
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    lappend ::tie_nets $old_net
  }
  $bterm connect $previous
  puts "scan stitch: chain $chain, [llength $order] flops"
}

# Core chains by bands of equal count, south to north
set core_flops [lsort -integer -index 2 $core_flops]
set total [llength $core_flops]
for {set band 0} {$band < 4} {incr band} {
  set first [expr {$band * $total / 4}]
  set last  [expr {($band + 1) * $total / 4 - 1}]
  stitch [expr {16 + $band}] [chain_order [lrange $core_flops $first $last]]
}
stitch 20 [chain_order $apb_flops]

# Tie cells and nets left with nothing to drive
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
