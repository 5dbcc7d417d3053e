# ============================================================================
# slack_table.tcl
# Write-data and error-enable slack of the routed D0 partition
# ============================================================================
# D1_START names the routed D0 partition's folder and D1_START_SPEF the
# wires that sign-off extracted from it at the slow corner. The table
# decides the write outcome of the error counters.

set start $::env(D1_START)
source flow/pipe/corners.tcl
read_db $start/final.odb

set clk_period $::env(CLK_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $::env(D1_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(D1_START_SPEF)

# ----------------------------------------------------------------------------
# Counter table
# ----------------------------------------------------------------------------

set names {STACKS RECORDS MALFORMED DISCARDED UPDATES AGEOUTS}
set handle [open $::env(D1_SLACK_TABLE) w]
puts $handle "# D0 partition, func mode, slow corner, sign-off's extracted wires; slack in ps"
puts $handle [format "%-10s %-34s %9s   %s" counter path slack endpoint]
set worst_write 1e9
for {set k 0} {$k < 6} {incr k} {
  set flops [get_pins -quiet "u_config.g_counter\\\[$k\\\].count\\\[*\\\]*/D"]
  if {[llength $flops] != 32} {
    error "counter $k: [llength $flops] count flops, 32 expected"
  }
  set path [find_timing_paths -from [get_ports {config_wdata[*]}] -to $flops -path_delay max]
  if {$path eq {}} {
    error "counter $k: no path from config_wdata"
  }
  set slack [expr {[get_property $path slack]}]
  set worst_write [expr {min($worst_write, $slack)}]
  puts $handle [format "%-10s %-34s %9.1f   %s" [lindex $names $k] "config_wdata to count flops" $slack \
    [get_full_name [get_property $path endpoint]]]

  set all_paths [find_timing_paths -to $flops -path_delay max]
  puts $handle [format "%-10s %-34s %9.1f   %s" [lindex $names $k] "any start to count flops" \
    [get_property $all_paths slack] [get_full_name [get_property $all_paths startpoint]]]
}

# The error counters' clock gates
foreach k {2 3} {
  set gate [get_cells -quiet "u_config.g_counter\\\[$k\\\].u_gate*"]
  if {[llength $gate] != 1} {
    error "counter $k: [llength $gate] clock gates"
  }
  set enable [get_pins -of_objects $gate -filter "direction == input"]
  set enable [lsearch -all -inline -glob [lmap pin $enable {get_full_name $pin}] */ENA]
  set path [find_timing_paths -to [get_pins $enable] -path_delay max]
  puts $handle [format "%-10s %-34s %9.1f   %s" [lindex $names $k] "any start to clock-gate enable" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
puts $handle [format "worst config_wdata slack %.1f ps: outcome %s" $worst_write \
  [expr {$worst_write >= 100 ? "A (saturating write)" : "C (write plus increment modulo 2^32)"}]]
close $handle

report_checks -path_delay max -from [get_ports {config_wdata[*]}] \
  -to [get_pins {u_config.g_counter*.count*/D}] -group_path_count 3 -fields {slew cap fanout}
