# ============================================================================
# finish.tcl
# Fill, final checks, timing at both periods, results
# ============================================================================

set out $::env(PIPE_DIR)
source flow/pipe/corners.tcl
source flow/pipe/backend_reports.tcl
# The routed database, or that of a hold ECO where a revision runs one
read_db $out/[expr {[info exists ::env(PIPE_FINISH_FROM)] ? $::env(PIPE_FINISH_FROM) : "routed"}].odb

set clk_period $::env(PIPE_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $::env(PIPE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them. Each gap takes the flavour of its row
# segment, so all three are offered.

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set failures {}
set block [ord::get_db_block]

if {[catch {check_placement -report_file_name $out/final_placement.rpt} message]} {
  lappend failures "placement: $message"
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins on no supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -error_file $out/final_grid_$supply.rpt} message]} {
    lappend failures "supply $supply: $message"
  }
}

set antenna_violations [check_antennas -report_file $out/final_antenna.rpt]
if {$antenna_violations > 0} {
  lappend failures "$antenna_violations antenna violations"
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend failures "$unrouted signal nets without wires"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires at the A0 and B0 periods
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/telemetry_pipe.spef
read_spef $out/telemetry_pipe.spef

set metrics [dict create]
record_slack metrics a0
record_port_clocks metrics $clk_period
record_cells metrics
report_checks -path_delay max -scenes slow -group_path_count 5
report_checks -path_delay min -scenes fast -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clk_period 888.9
read_checked_sdc $::env(PIPE_FUNC_SDC)
record_slack metrics b0
lassign [failing_setup] ends cells
dict set metrics failing_endpoints_b0 $ends
dict set metrics failing_cells_b0 $cells
report_checks -path_delay max -scenes slow -group_path_count 10 -format end

write_metrics $metrics $out/final_metrics.txt

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {$failures ne {}} {
  error "final checks: [llength $failures] failed"
}
puts "final checks: placement, supplies, antennas and wiring pass"
