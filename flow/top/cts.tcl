# ============================================================================
# cts.tcl
# Top clock trees, post-tree repair and legal placement
# ============================================================================

source flow/top/setup.tcl
source flow/common/report_paths.tcl
read_db $build_dir/placed.odb
read_top_constraints $::env(CLK_PERIOD)

set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Score SRAMs off the macro tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the partitions
# and clock them far from the shard flops that they talk to. Their clock pins
# are lifted now and hung on the register tree beside them afterwards.
set sram_clock_net {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set iterm [$inst findITerm clk]
  dict set sram_clock_net [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
if {[dict size $sram_clock_net] != 4} {
  error "expected four score SRAMs, found [dict size $sram_clock_net]"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where most of the tree runs; the platform's
# figure is more than twice its resistance
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The partitions' clock pins are sinks whose latency their timing views give,
# so their tree starts early by that much. The skew bound keeps the builder
# from spending skew on data paths.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
source $::env(LAYOUT_TOOL_OPTIONS)
source flow/common/repair_slew.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 $::tree_skew_option 25

# pclk clocks about 130 flops and gets a tree of its own. Where the builder
# leaves it without one, a single buffer drives it from its port.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_buffered 0
foreach iterm [$pclk_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set pclk_buffered 1
  }
}
if {!$pclk_buffered} {
  insert_buffer -net [$pclk_net getName] -buffer_cell BUFx8_ASAP7_75t_L \
    -buffer_name pclk_root_buffer -net_name pclk_tree
  puts "pclk: root buffer added"
}

# ----------------------------------------------------------------------------
# SRAMs back on the register tree
# ----------------------------------------------------------------------------

# Each SRAM is clocked beside the nearest leaf driver of the tree of the net
# it was on (the ungated clk), so it is clocked with the shard flops
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tree_root {net} {
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_nets {root} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && [tree_root $net] eq $root} {
      lappend found [list $net $inst]
    }
  }
  return $found
}

# The SRAM's clock pin would slow the leaf down for every flop on it, so the
# SRAM gets a buffer of its own beside it, driven from the leaf driver's input
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {name old_net} $sram_clock_net {
  set leaves [leaf_nets $old_net]
  if {[llength $leaves] == 0} {
    error "no leaf of the $old_net tree for $name"
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set best {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net driver
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  set parent [[$best findITerm A] getNet]
  set label [string map {. _} $name]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[$pin_box xMin] - 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s of the %s tree, beside %s" $name [$parent getName] $old_net [$best getName]]
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# Chains 16 to 19 share the clk tree and chain 20 takes the pclk tree, so
# no chain mixes the two clocks
set scan_trees {clk {16 17 18 19} pclk {20}}
source flow/common/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Hold is repaired from here on, and the platform's layer figures would
# overstate the tree's wire delay against short data paths: estimates now
# follow the extraction rules
estimate_from_extraction_rules $platform_dir/rcx_patterns.rules

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_top_constraints $::env(CLK_PERIOD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# Each partition takes its whole register tree from one clock pin, so a pin
# that the tree reaches late shifts every port path of that partition against
# the top. With TOP_BALANCE_PARTITIONS=1 the buffers that drive a late pin,
# its leaf and the leaf's driver, are sized up to the largest tree buffer
# until the pin is within 5 ps of the earliest, at the slow corner.

if {[info exists ::env(TOP_BALANCE_PARTITIONS)] && $::env(TOP_BALANCE_PARTITIONS)} {
  set largest [[ord::get_db] findMaster [lindex $clock_buffers end]]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "telemetry_pipe"} {
      lappend partition_pins [$inst findITerm clk]
    }
  }
  proc pin_arrivals {pins} {
    set arrivals {}
    foreach iterm $pins {
      set name "[[$iterm getInst] getName]/clk"
      dict set arrivals $name [get_property [get_pins $name] arrival_max_rise]
    }
    return $arrivals
  }
  set before [pin_arrivals $partition_pins]
  for {set pass 0} {$pass < 4} {incr pass} {
    set arrivals [pin_arrivals $partition_pins]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set resized 0
    foreach iterm $partition_pins {
      set name "[[$iterm getInst] getName]/clk"
      if {[dict get $arrivals $name] <= $earliest + 5.0} continue
      set net [$iterm getNet]
      for {set level 0} {$level < 2} {incr level} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} break
        if {[$driver getMaster] ne $largest} {
          replace_cell [get_cells [$driver getName]] [$largest getName]
          puts [format "partition clock: %s sized to %s for %s" [$driver getName] [$largest getName] $name]
          incr resized
        }
        set net [[$driver findITerm A] getNet]
      }
    }
    if {$resized == 0} break
    estimate_parasitics -placement
  }
  set after [pin_arrivals $partition_pins]
  dict for {name arrival} $before {
    puts [format "partition clock: %s at %.1f ps, %.1f ps after sizing" $name $arrival [dict get $after $name]]
  }
}

# ----------------------------------------------------------------------------
# Partition clock lead
# ----------------------------------------------------------------------------
# The pipe ports' minimum input delay counts from each level's own register
# mean, so top hold at a pipe pin rests on how long before the top's mean the
# partition clocks its registers. With TOP_PARTITION_CLOCK_LEAD set (ps), a
# partition pin whose registers, at its own latency TOP_PARTITION_LATENCY,
# fall later than the lead before the top's mean at the fast corner gets a
# chain of buffers of its own beside it, fed from a branch of the clk tree,
# whose branch, length and size come nearest the lead.

if {[info exists ::env(TOP_PARTITION_CLOCK_LEAD)] && $::env(TOP_PARTITION_CLOCK_LEAD) ne ""} {
  set lead $::env(TOP_PARTITION_CLOCK_LEAD)
  set partition_latency $::env(TOP_PARTITION_LATENCY)
  if {$partition_latency eq ""} {
    error "partition clock lead: no partition latency"
  }
  set dbu [$block getDbUnitsPerMicron]

  # The top's registers on the core clock, through buffers and clock gates,
  # and the ungated branches of the clk tree
  proc clock_source {net} {
    while {[llength [$net getBTerms]] == 0} {
      set driver [driver_inst $net]
      if {$driver eq "NULL"} {
        return ""
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
  }
  set register_pins {}
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[clock_source [[$inst findITerm CLK] getNet]] eq "clk"} {
        lappend register_pins [get_pins [$inst getName]/CLK]
      }
    } elseif {[string match clkbuf* [$inst getName]] && [string match BUF* $master]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [tree_root $net] eq "clk"} {
        lappend branches $inst
      }
    }
  }
  proc fast_arrival {pin} {
    get_property $pin arrival_min_rise
  }
  proc partition_offset {name register_pins latency} {
    set sum 0.0
    foreach pin $register_pins {
      set sum [expr {$sum + [fast_arrival $pin]}]
    }
    set mean [expr {$sum / [llength $register_pins]}]
    expr {$mean - [fast_arrival [get_pins $name/clk]] - $latency}
  }
  puts [format "partition clock: %d top registers and %d branches on the clk tree" \
    [llength $register_pins] [llength $branches]]

  # A chain of one to three buffers of one size beside the pin, fed from a
  # branch early enough for the lead. The tree's branches lie about 35 ps
  # apart near the partitions, so the chain's length and size take up the
  # rest.
  set pin_masters {}
  foreach size $clock_buffers {
    lappend pin_masters [[ord::get_db] findMaster $size]
  }
  proc connect_chain {chain length feed pin_net} {
    foreach buffer $chain {
      foreach pin {A Y} {
        set iterm [$buffer findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
    }
    set previous $feed
    for {set index 0} {$index < $length} {incr index} {
      set buffer [lindex $chain $index]
      [$buffer findITerm A] connect $previous
      if {$index == $length - 1} {
        [$buffer findITerm Y] connect $pin_net
      } else {
        [$buffer findITerm Y] connect [lindex $::chain_nets $index]
        set previous [lindex $::chain_nets $index]
      }
    }
  }

  # Falling short of the lead costs twice as much as passing it, and a pin
  # keeps its branch unless a chain costs less. A lead of more than 20 ps
  # beyond the target is never taken, since it comes off the setup slack of
  # every path into the partition.
  proc lead_cost {offset lead} {
    if {$offset > $lead + 20.0} {
      return 1e30
    }
    expr {$offset < $lead ? 2.0 * ($lead - $offset) : $offset - $lead}
  }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "telemetry_pipe"} {
      lappend partitions $inst
    }
  }
  # The six latest branches within reach of the pin whose output is early
  # enough for the target arrival
  proc lead_candidates {reach} {
    upvar pin_x pin_x pin_y pin_y target target
    set found {}
    foreach driver $::branches {
      lassign [$driver getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $reach * $::dbu} continue
      set arrival [fast_arrival [get_pins [$driver getName]/Y]]
      if {$arrival <= $target} {
        lappend found [list $driver $arrival]
      }
    }
    lrange [lsort -real -decreasing -index 1 $found] 0 5
  }

  foreach inst $partitions {
    set name [$inst getName]
    set iterm [$inst findITerm clk]
    set start [partition_offset $name $register_pins $partition_latency]
    if {$start >= $lead} {
      puts [format "partition clock: %s registers %.1f ps before the top's mean, kept" $name $start]
      continue
    }

    # The six latest branches whose output is early enough, within 200 um
    # of the pin; then, if no chain from those does better than the pin's own
    # branch, the six latest within 400 um
    lassign [$iterm getAvgXY] - pin_x pin_y
    set target [expr {[fast_arrival [get_pins $name/clk]] + $start - $lead}]

    # The pin's own net, now driven by the chain, and the chain's cells
    set label [string map {. _} $name]
    set old_net [$iterm getNet]
    $iterm disconnect
    set pin_net [odb::dbNet_create $block clknet_lead_$label]
    $pin_net setSigType CLOCK
    $iterm connect $pin_net
    set chain {}
    set ::chain_nets {}
    for {set index 0} {$index < 3} {incr index} {
      set buffer [odb::dbInst_create $block [lindex $pin_masters end] clkbuf_lead_${label}_$index]
      $buffer setLocation [expr {$pin_x - (2 + 2 * $index) * $dbu}] $pin_y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
      if {$index < 2} {
        set net [odb::dbNet_create $block clknet_lead_${label}_$index]
        $net setSigType CLOCK
        lappend ::chain_nets $net
      }
    }

    set best {}
    set best_cost [lead_cost $start $lead]
    set tried {}
    foreach reach {200 400} {
      if {$best ne {}} break
      foreach candidate [lead_candidates $reach] {
        set feed [[[lindex $candidate 0] findITerm Y] getNet]
        if {[lsearch -exact $tried $feed] >= 0} continue
        lappend tried $feed
        foreach master $pin_masters {
          foreach buffer $chain {
            $buffer swapMaster $master
          }
          for {set length 1} {$length <= 3} {incr length} {
            connect_chain $chain $length $feed $pin_net
            estimate_parasitics -placement
            set offset [partition_offset $name $register_pins $partition_latency]
            puts [format "partition clock: %s from %s through %d %s: %.1f ps" $name [$feed getName] \
              $length [$master getName] $offset]
            if {[lead_cost $offset $lead] < $best_cost} {
              set best_cost [lead_cost $offset $lead]
              set best [list $feed $master $length]
            }
          }
        }
      }
    }

    # Back to the pin's own branch if no chain did better
    if {$best eq {}} {
      foreach buffer $chain {
        odb::dbInst_destroy $buffer
      }
      foreach net [concat $::chain_nets [list $pin_net]] {
        odb::dbNet_destroy $net
      }
      $iterm connect $old_net
      estimate_parasitics -placement
      puts [format "partition clock: %s registers %.1f ps before the top's mean, kept: no chain does better" $name $start]
      continue
    }

    # The chosen chain; unused buffers and nets go
    lassign $best feed master length
    foreach buffer $chain {
      $buffer swapMaster $master
    }
    connect_chain $chain $length $feed $pin_net
    foreach buffer [lrange $chain $length end] {
      odb::dbInst_destroy $buffer
    }
    foreach net [lrange $::chain_nets [expr {$length - 1}] end] {
      odb::dbNet_destroy $net
    }
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [driver_inst $old_net]
      if {$driver ne "NULL"} {
        set branches [lsearch -all -inline -not -exact $branches $driver]
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
    }
    estimate_parasitics -placement
    puts [format "partition clock: %s registers %.1f ps before the top's mean, %.1f ps from %s through %d %s" \
      $name $start [partition_offset $name $register_pins $partition_latency] [$feed getName] $length [$master getName]]
  }

  # Tree buffers that the chains left driving nothing
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        puts "partition clock: [$inst getName] drives nothing and is removed"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        set removed 1
      }
    }
  }
  estimate_parasitics -placement
}

puts "\nAfter the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup 20 ps past the A0 period, as at placement; hold at both corners
repair_slew
repair_timing -setup -setup_margin 20
# Scan links between flops on different leaves take most of the hold
# buffers: the 5% derates on a tree of about 370 ps outweigh a short Q to SI
# path. The buffer cap is raised so that repair runs to the end.
repair_timing -hold -hold_margin 3 -max_buffer_percent 50
repair_slew
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

estimate_parasitics -placement
source flow/top/stage_report.tcl
report_stage_figures $build_dir/cts_metrics.txt
