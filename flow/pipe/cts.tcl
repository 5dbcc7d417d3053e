# ============================================================================
# cts.tcl
# Clock tree, post-tree repair and legal placement
# ============================================================================

set out $::env(PIPE_DIR)
source flow/pipe/corners.tcl
source flow/pipe/backend_reports.tcl
source $::env(LAYOUT_TOOL_OPTIONS)
source flow/common/repair_slew.tcl
read_db $out/placed.odb

set clk_period $::env(PIPE_PERIOD)
read_checked_sdc $::env(PIPE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit's delay cells are barred with the other small cells, but the
# registers behind the pipe inputs need about 30 ps of hold each (a minimum
# input delay of 0 at the mean clock arrival), which takes three or four
# plain buffers a bit. Hold repair may use them.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform's clock estimate (51 ohm/um) is far above M5, where the
# router takes the tree's long wires (19 ohm/um)

set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them
# well before the flops around them. Their clock pins are taken off the
# clock net here and joined to the register tree once it is built.

set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  $::tree_skew_option 30

# ----------------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the nearest leaf buffer of registers, so it is clocked with
# the flops that it talks to and adds no load to their leaf. Only leaves that
# the clock port reaches through buffers alone qualify: a net behind a clock
# gate would stop the SRAM with that gate.

set free_nets [list [[$block findBTerm clk] getNet]]
set leaf_drivers {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  set net [lindex $free_nets $index]
  set drives_register 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend free_nets [$output getNet]
        }
      }
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_register 1
    }
  }
  if {!$drives_register} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaf_drivers [$iterm getInst]
    }
  }
}
if {$leaf_drivers eq {}} {
  error "clock tree: no ungated leaf buffer drives registers"
}

set dbu [$block getDbUnitsPerMicron]
set sram_index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best {}
  set best_distance 1e30
  foreach driver $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  foreach input [$best getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  $iterm connect $feed
  set sram [[$iterm getInst] getName]
  set location [list [expr {double($pin_x) / $dbu - 3.0}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell [[$best getMaster] getName] \
    -load_pins [get_pins $sram/clk] -location $location \
    -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
  puts [format "SRAM %s clock fed from %s, whose leaf buffer %s is %.1f um away" $sram \
    [$feed getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr sram_index
}

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

set scan_trees {clk {0 1 2 3}}
source flow/common/scan_restitch.tcl
detailed_placement

# Hold is repaired from here on, and the platform's layer figures would
# overstate the tree's wire delay against short data paths: estimates now
# follow the extraction rules
estimate_from_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again with the tree built.

set ::clock_tree_built 1
read_checked_sdc $::env(PIPE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set metrics [dict create]
record_slack metrics tree
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired 20 ps past the A0 period, so that what misses at the B0
# period stays within the ECO's share of cells. Hold gets 10 ps, because
# sign-off's extraction reads hold about 2 ps worse than this flow's and flat
# timing at the top reads it 4 to 6 ps worse again.

repair_slew
repair_timing -setup -setup_margin 20
# From E0 on (PIPE_HOLD_MISSED_ONLY=1), hold is repaired only at endpoints
# that miss the margin: without that, the repair also pads endpoints that
# meet it narrowly
set hold_options {}
if {[info exists ::env(PIPE_HOLD_MISSED_ONLY)] && $::env(PIPE_HOLD_MISSED_ONLY) eq "1"} {
  set hold_options $::eco_hold_options
}
repair_timing -hold -hold_margin 10 {*}$hold_options
repair_timing -setup -setup_margin 20
repair_slew
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

record_slack metrics a0
record_port_clocks metrics $clk_period
record_cells metrics

set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match *clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
dict set metrics clock_buffers $clock_buffers

# scan_en tree, built of buffers and inverter pairs by the placement's
# fanout bound: its cells, largest fanout and the pins it reaches
set scan_nets [list [[$block findBTerm scan_en] getNet]]
set scan_buffers 0
set scan_fanout 0
set scan_loads 0
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
  set net [lindex $scan_nets $index]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend scan_nets [$output getNet]
        }
      }
    } else {
      incr scan_loads
    }
  }
  set scan_fanout [expr {max($scan_fanout, $fanout)}]
}
dict set metrics scan_en_buffers $scan_buffers
dict set metrics scan_en_max_fanout $scan_fanout
dict set metrics scan_en_loads $scan_loads

report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5
report_checks -path_delay min -scenes fast -group_path_count 5
write_metrics $metrics $out/cts_metrics.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $out/cts.odb
write_def $out/cts.def
