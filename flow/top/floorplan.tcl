# ============================================================================
# floorplan.tcl
# Top outline, partitions, SRAMs, regions, taps, grid and pins
# ============================================================================

source flow/top/setup.tcl
read_verilog $::env(TOP_NETLIST)
link_design dargaville

source $::env(TOP_PLAN)
set block [ord::get_db_block]

# Scan flops replace the plain ones before anything is placed
source flow/common/scan_swap.tcl
read_top_constraints $::env(CLK_PERIOD)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $die_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The partitions' east pins lie on their own M6 tracks, which the top's grid
# misses by 48 nm at the partitions' origins; the top's M6 tracks are moved
# onto them. The partitions stand a multiple of the M6 pitch apart.
set tech [[ord::get_db] getTech]
set origin_y [expr {round([lindex $partition_origin(0) 1] * 1000)}]
set m6_offset [expr {(($origin_y + 16) % 64) / 1000.0}]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_offset -y_pitch 0.064

# ----------------------------------------------------------------------------
# Partitions and score SRAMs
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

set partitions [instances_of telemetry_pipe]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
foreach name $partitions {
  regexp {u_pipe(\d)} $name -> index
  place_macro -macro_name $name -location $partition_origin($index) -orientation R0 -exact
}

# Each shard's SRAM stands flush with the east edge, pins to the west
set srams [instances_of fakeram7_128x64]
if {[llength $srams] != 4} {
  error "expected four score SRAMs, found [llength $srams]"
}
foreach name $srams {
  regexp {u_shard(\d)} $name -> index
  place_macro -macro_name $name -location $sram_origin($index) -orientation R0 -exact
}

foreach name [concat $partitions $srams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Regions of the top logic
# ----------------------------------------------------------------------------

proc box_dbu {box} {
  lmap value $box { expr {round($value * [$::block getDbUnitsPerMicron])} }
}

proc fence {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[box_dbu $box]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    # The database keeps the netlist's escapes before brackets
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name matches no instance"
  }
  puts "region $name: $count instances"
}

# Queues, shard, reset stage and the configuration bus's second stage of each
# destination beside its partition. A cell joins the first region that names
# it, so these come before the control region's patterns.
for {set index 0} {$index < 4} {incr index} {
  fence destination$index $segment_box($index) [list \
    "u_crossbar.g_destination\\\[$index\\\].*" \
    "u_registers.g_partition\\\[$index\\\].near_*" \
    "u_shard$index.*" \
    "u_reset_pipeline.partition_stage\\\[$index\\\]*"]
}

# The flops have inverted outputs only, so synthesis puts an inverter behind
# each. A cell whose every input comes from one region's cells joins that
# region, or the control region's pattern below would take the inverters of
# the configuration bus's second stage back to the north end.
proc join_followers {} {
  set joined 0
  foreach group [$::block getGroups] {
    foreach inst [$group getInsts] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} continue
        foreach load [$net getITerms] {
          set follower [$load getInst]
          if {![$load isInputSignal] || [$follower getGroup] ne "NULL"} continue
          if {[[$follower getMaster] isBlock] || [$follower isFixed]} continue
          set inside 1
          foreach input [$follower getITerms] {
            if {![$input isInputSignal]} continue
            set driver_net [$input getNet]
            if {$driver_net eq "NULL"} continue
            set driver [$driver_net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] getGroup] ne $group} {
              set inside 0
              break
            }
          }
          if {$inside} {
            $group addInst $follower
            incr joined
          }
        }
      }
    }
  }
  puts "joined as followers of a region's cells: $joined"
}
join_followers

# Register access, resets and time at the north end
fence control $control_box {
  u_apb_slave.* u_bridge.* u_registers.* u_core_reset_sync.* u_apb_reset_sync.*
  u_reset_pipeline.first_stage* u_reset_pipeline.core_* timestamp_ticks*
}

# Cells that no pattern names, such as the crossbar's destination decode,
# round-robin and drop counters and the APB slave's logic, join a region by
# their connections; the placer keeps no room outside the regions. A cell
# follows the cells that it drives first, so that logic between a partition's
# port and a destination's queue goes beside the queue that it feeds: a vote
# over all connections sent pipe 3's record decode to destination 0, 240 um
# from its queue. Only a cell that drives no region's cell, even through
# other unplaced cells, votes over its inputs too. Wide nets (clock, reset,
# scan enable, time) carry no vote.
proc region_votes {inst sides} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {$side ni $sides} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {$side eq "out" && ![$other isInputSignal]} continue
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  return $votes
}

proc join_neighbours {} {
  set left {}
  foreach inst [$::block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      lappend left $inst
    }
  }
  set sides {out}
  set by_inputs 0
  while {[llength $left] > 0} {
    set still {}
    set chosen {}
    foreach inst $left {
      set votes [region_votes $inst $sides]
      if {[dict size $votes] == 0} {
        lappend still $inst
        continue
      }
      lappend chosen $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    # A pass decides from the regions as they stood at its start
    foreach {inst best} $chosen {
      [$::block findGroup $best] addInst $inst
      if {$sides ne "out"} {
        incr by_inputs
      }
    }
    if {[llength $still] == [llength $left]} {
      if {$sides eq "out"} {
        set sides {out in}
        continue
      }
      break
    }
    set sides {out}
    set left $still
  }
  foreach inst $left {
    [$::block findGroup control] addInst $inst
  }
  puts "joined by connection: $by_inputs by their inputs, [llength $left] left to the control region"
}
join_neighbours

# Channels take only buffers and repeaters
foreach box $channel_boxes {
  set blockage [odb::dbBlockage_create $block {*}[box_dbu $box]]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Pins, taps and grid
# ----------------------------------------------------------------------------

# Pins go first, so the grid's vias keep clear of them
source $::env(TOP_PINS)

# The top takes the partition's tap cell, so one tap master serves the whole
# die. The well check at the top knows taps only by the masters that the top
# itself places, and with the RVT tap here it took every n-well inside the
# partitions (1,116) for untapped.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

source flow/top/power_grid.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts "outline: [lrange $die_area 2 3] um; channels: $channel_widths um"
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
