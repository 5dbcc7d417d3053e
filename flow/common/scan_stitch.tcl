# ============================================================================
# scan_stitch.tcl
# Stitch the scan flops into chains by location
# ============================================================================
# Needs scan_chains (count) before it is sourced. The flops are cut into
# vertical stripes of equal count, one chain each. A chain runs north up the
# west half of its stripe and back south down the east half, so both ends
# lie near the scan pins on the south edge. SDFH has only QN, so every link
# inverts the shifted data; the chain's parity is its length.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "scan stitch: $total scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 1 $flops]

# Returns the net on a port, made if the port has none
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
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

  # Scan input to the first flop, then each QN to the next SI
  set previous [port_net $block scan_in\[$chain\]]
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # The RTL ties the scan output low: take the port off the tie
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    lappend tie_nets $old_net
  }
  $bterm connect $previous
  puts "scan stitch: chain $chain, [llength $order] flops"
}

# Tie cells and nets left with nothing to drive
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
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
