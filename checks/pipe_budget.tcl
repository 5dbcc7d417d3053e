# ============================================================================
# pipe_budget.tcl
# Measured terms of the partition's pipe input delay
# ============================================================================
# A report, and a check where BUDGET_MARGIN is set. The partition is timed
# alone against its own constraints, then linked flat under the top, one
# corner a session. Every effective input delay is counted from the
# partition's own mean clock arrival, so it compares directly with
# pipe_input_delay.

proc fail {message} {
  puts "FAIL report-pipe-budget: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {FLAT_CORNER FLAT_PERIOD FLAT_SDC_PREFIX CORNER_LIBS MACRO_LIBS
              PIPE_NETLIST TOP_NETLIST PIPE_SPEF TOP_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set margin_floor [expr {[info exists ::env(BUDGET_MARGIN)] ? [string trim $::env(BUDGET_MARGIN)] : ""}]
if {$margin_floor ne "" && ![string is double -strict $margin_floor]} {
  fail "BUDGET_MARGIN is '$margin_floor', not a number"
}
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne "propagated"} {
  fail "the clock terms need a built tree, and the clocks are $::env(FLAT_CLOCKS)"
}

set top_sdc $::env(FLAT_SDC_PREFIX)_func.sdc
if {[info exists ::env(PIPE_SDC_PREFIX)]} {
  set pipe_sdc $::env(PIPE_SDC_PREFIX)_func.sdc
} else {
  set prefix [string map {dargaville telemetry_pipe} [file tail $::env(FLAT_SDC_PREFIX)]]
  set pipe_sdc [file join [file dirname $::env(FLAT_SDC_PREFIX)] ${prefix}_func.sdc]
}

foreach file [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(PIPE_NETLIST) $::env(TOP_NETLIST) \
                $::env(PIPE_SPEF) $::env(TOP_SPEF) $pipe_sdc $top_sdc] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Measurement procs
# ----------------------------------------------------------------------------

# Loaded drivers without parasitics, leaving out tie cells and unloaded nets
# as the flat timing check does
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "no parasitic annotation report"
  }
  set drivers {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      fail "unparsed annotation line '$name'"
    }
    if {[get_pins -quiet $name] ne "" &&
        [string match TIE* [get_property [get_cells -of_objects $object] ref_name]]} continue
    set loads 0
    foreach net [get_nets -quiet -of_objects $object] {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend drivers $name
    }
  }
  return $drivers
}

# Early and late arrival of each transition launched by the rising edge of
# clk, {r {early late} f {early late}}, with untimed transitions left out
proc arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "(clk ^)*" [string trim $line]]} continue
    foreach transition {r f} {
      if {[regexp "$transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $line - early late]} {
        dict set found $transition [list $early $late]
      }
    }
  }
  return $found
}

proc late_arrival {pin transition} {
  lindex [dict get [arrivals $pin] $transition] 1
}

# Midpoint between early and late arrival at every register clocked on the
# rising edge of clk, as the port budgets count them. SRAMs and clock gates
# are no sinks of the tree.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    set times [arrivals $pin]
    if {![dict exists $times r]} continue
    lassign [dict get $times r] early late
    set middle [expr {($early + $late) / 2.0}]
    dict set sinks [get_full_name $pin] [list $middle [expr {$late - $middle}]]
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set sum 0.0
  dict for {pin figures} $sinks {
    set sum [expr {$sum + [lindex $figures 0]}]
  }
  expr {$sum / [dict size $sinks]}
}

# The register nearest the mean, which at_mean_arrival takes as reference
proc reference_sink {sinks mean} {
  set ranked {}
  dict for {pin figures} $sinks {
    lappend ranked [list [expr {abs([lindex $figures 0] - $mean)}] $pin]
  }
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1
}

# Late arrival of each transition after a launch time, {rise fall}
proc late_delays {pin launch} {
  set times [arrivals $pin]
  if {![dict exists $times r] || ![dict exists $times f]} {
    return {}
  }
  lmap transition {r f} {expr {[lindex [dict get $times $transition] 1] - $launch}}
}

# The output of a one-input cell (buffer, inverter, delay cell) behind a
# pipe pin, else the load pin itself
proc first_output {load} {
  set cell [get_cells -of_objects $load]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 1 &&
      [llength $outputs] == 1} {
    return [get_full_name $outputs]
  }
  get_full_name $load
}

# Largest half spread between early and late arrival
proc clock_spread {pins} {
  set spread 0.0
  foreach pin $pins {
    lassign [dict get [arrivals $pin] r] early late
    set spread [expr {max($spread, ($late - $early) / 2.0)}]
  }
  return $spread
}

proc min_mean_max {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  if {[catch {read_liberty $lib} message]} {
    fail "Liberty $lib is not read: $message"
  }
}
foreach netlist [list $::env(PIPE_NETLIST) $::env(TOP_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist $netlist is not read: $message"
  }
}

# ----------------------------------------------------------------------------
# Partition alone
# ----------------------------------------------------------------------------

if {[catch {link_design telemetry_pipe} message] || [get_cells -quiet *] eq ""} {
  fail "$::env(PIPE_NETLIST) does not link: $message"
}
if {[catch {read_spef $::env(PIPE_SPEF)} message]} {
  fail "$::env(PIPE_SPEF) is not read: $message"
}
# Parasitics
set missing [unannotated_drivers]
if {$missing ne ""} {
  fail "[llength $missing] loaded nets without parasitics from $::env(PIPE_SPEF), first [lindex $missing 0]"
}

# Constraints with the built tree
set ::clock_tree_built 1
set clk_period $::env(FLAT_PERIOD)
if {[catch {read_sdc $pipe_sdc} message]} {
  fail "$pipe_sdc is not read: $message"
}
set_propagated_clock [all_clocks]
if {![info exists pipe_input_delay]} {
  fail "$pipe_sdc sets no pipe_input_delay"
}

# Own clock reference
set pipe_sinks [clock_sinks]
set pipe_alone_mean [mean_arrival $pipe_sinks]
set pipe_reference [reference_sink $pipe_sinks $pipe_alone_mean]
set pipe_launch_spread [lindex [dict get $pipe_sinks $pipe_reference] 1]

# The constraints pick the same register. Naming it again keeps the launch
# time known exactly.
set pipe_ports [get_ports pipe_*]
set_input_delay -clock clk -max -reference_pin [get_pins $pipe_reference] $pipe_input_delay $pipe_ports
set pipe_launch [expr {[late_arrival [get_pins $pipe_reference] r] + $pipe_input_delay}]

# Loads of the clk pin
set clock_loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] \
                             -filter "direction == input"] {get_full_name $pin}]
set pipe_clock_spread [clock_spread [get_pins $clock_loads]]

# Each pin's loads, with the driver's load delay and wire that the partition
# models behind its input delay, the same to the output of the first cell,
# and their slack
set unused {}
set alone {}
foreach port $pipe_ports {
  set name [get_full_name $port]
  set net [get_nets -quiet -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$loads eq ""} {
    lappend unused $name
    continue
  }
  foreach load $loads {
    set output [first_output $load]
    set at_pin [late_delays $load $pipe_launch]
    set at_output [late_delays [get_pins $output] $pipe_launch]
    set slack [get_property $load slack_max]
    if {$at_pin eq "" || $at_output eq "" || ![string is double -strict $slack]} {
      fail "$name has no timed path in the partition alone"
    }
    dict set alone $name [get_full_name $load] [list $at_pin $output $at_output $slack]
  }
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

if {[catch {link_design dargaville} message]} {
  fail "$::env(TOP_NETLIST) does not link: $message"
}
set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == telemetry_pipe" *] \
                         {get_full_name $cell}]]
if {$instances eq ""} {
  fail "no instance of telemetry_pipe in $::env(TOP_NETLIST)"
}
foreach instance $instances {
  if {[get_cells -quiet $instance/*] eq ""} {
    fail "$instance holds no cells of $::env(PIPE_NETLIST)"
  }
  if {[catch {read_spef -path $instance $::env(PIPE_SPEF)} message]} {
    fail "$::env(PIPE_SPEF) is not read into $instance: $message"
  }
}
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "$::env(TOP_SPEF) is not read: $message"
}
set missing [unannotated_drivers]
if {$missing ne ""} {
  fail "[llength $missing] loaded flat nets without parasitics, first [lindex $missing 0]"
}

set ::clk_period $::env(FLAT_PERIOD)
if {[catch {read_sdc $top_sdc} message]} {
  fail "$top_sdc is not read: $message"
}
set_propagated_clock [all_clocks]

# The top's input delays as its constraints set them
set sdc_copy [file tempfile sdc_name .sdc]
close $sdc_copy
write_sdc -no_timestamp $sdc_name
set input_delays {}
set sdc_copy [open $sdc_name]
foreach line [split [read $sdc_copy] "\n"] {
  if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{(.+)\}\]$} \
         $line - delay ports]} {
    foreach port $ports {
      dict set input_delays $port $delay
    }
  }
}
close $sdc_copy
file delete $sdc_name

# Clock reference of the top's own registers
set flat_sinks [clock_sinks]
set top_sinks {}
dict for {pin figures} $flat_sinks {
  if {[lsearch -exact $instances [lindex [split $pin /] 0]] < 0} {
    dict set top_sinks $pin $figures
  }
}
set top_mean [mean_arrival $top_sinks]
set top_reference [reference_sink $top_sinks $top_mean]
set top_launch_spread [lindex [dict get $top_sinks $top_reference] 1]
set top_reference_late [late_arrival [get_pins $top_reference] r]

# In the flat design at_mean_arrival averages over the partitions' registers
# too. The top's own sign-off sees only its own, so the top's input delays
# are counted from its own reference register again.
dict for {port delay} $input_delays {
  set_input_delay -clock clk -max -reference_pin [get_pins $top_reference] $delay [get_ports $port]
}

# ----------------------------------------------------------------------------
# Terms of each instance
# ----------------------------------------------------------------------------

set results {}
foreach instance $instances {
  # Clock terms
  set sinks {}
  dict for {pin figures} $flat_sinks {
    if {[string match $instance/* $pin]} {
      dict set sinks $pin $figures
    }
  }
  set mean [mean_arrival $sinks]
  set early_clock [expr {$top_mean - $mean}]
  set flat_clock_loads [get_pins [lmap pin $clock_loads {string cat $instance/ $pin}]]
  set pin_latency 0.0
  foreach pin $flat_clock_loads {
    set pin_latency [expr {max($pin_latency, [late_arrival $pin r])}]
  }
  set launch_derate [expr {$top_launch_spread - $pipe_launch_spread}]
  set capture_derate [expr {[clock_spread $flat_clock_loads] - $pipe_clock_spread}]
  set derates [expr {$launch_derate + $capture_derate}]

  # The top's buffer gives a slower edge than the driver that the partition
  # models, and the first cell slows down. Term 2 is taken at that cell's
  # output, so that this counts too.
  set pins {}
  dict for {name loads} $alone {
    set worst {}
    dict for {load figures} $loads {
      lassign $figures model_at_pin output model_at_output alone_slack
      set flat_load [get_pins $instance/$load]
      set flat_slack [get_property $flat_load slack_max]
      set start [get_fanin -flat -to $flat_load -startpoints_only]
      if {![string is double -strict $flat_slack] || [llength $start] != 1 ||
          ![dict exists $input_delays [get_full_name $start]]} {
        fail "$instance/$name has no timed path from a top input port"
      }
      set budget [dict get $input_delays [get_full_name $start]]
      set launch [expr {$top_reference_late + $budget}]
      set top_at_pin [late_delays $flat_load $launch]
      set top_at_output [late_delays [get_pins $instance/$output] $launch]
      if {$top_at_pin eq "" || $top_at_output eq ""} {
        fail "$instance/$name has no timed path from a top input port"
      }
      set differences [lmap top $top_at_pin model $model_at_pin {expr {$top - $model}}]
      set wire [tcl::mathfunc::max {*}$differences]
      set index [lsearch -exact $differences $wire]
      set top_path [lindex $top_at_pin $index]
      set model_delay [lindex $model_at_pin $index]
      set term [tcl::mathfunc::max {*}[lmap top $top_at_output model $model_at_output \
                                          {expr {$top - $model}}]]
      set effective [expr {$budget + $term + $early_clock + $derates}]
      set timed [expr {$pipe_input_delay + $alone_slack - $flat_slack}]
      if {$worst eq "" || $effective > [dict get $worst effective]} {
        set worst [dict create port [get_full_name $start] budget $budget top_path $top_path \
                     model $model_delay wire $wire edge [expr {$term - $wire}] term $term \
                     effective $effective timed $timed]
      }
    }
    dict set pins $name $worst
  }
  dict set results $instance [dict create mean $mean early_clock $early_clock pin_latency $pin_latency \
                                launch_derate $launch_derate capture_derate $capture_derate \
                                derates $derates pins $pins]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "BUDGET corner %s, period %s ps, %s, %s" $::env(FLAT_CORNER) $::env(FLAT_PERIOD) \
        [file tail $top_sdc] [file tail $pipe_sdc]]
puts [format "BUDGET top registers %d, mean clock arrival %.1f ps, reference %s (late %.1f ps)" \
        [dict size $top_sinks] $top_mean $top_reference $top_reference_late]
puts [format "BUDGET partition alone: registers %d, mean clock arrival %.1f ps, reference %s" \
        [dict size $pipe_sinks] $pipe_alone_mean $pipe_reference]
set alone_worst ""
dict for {name loads} $alone {
  dict for {load figures} $loads {
    if {$alone_worst eq "" || [lindex $figures 3] < [lindex $alone_worst 1]} {
      set alone_worst [list $name [lindex $figures 3]]
    }
  }
}
puts [format "BUDGET partition pipe_input_delay %s ps, worst slack alone %.1f ps at %s" \
        $pipe_input_delay [lindex $alone_worst 1] [lindex $alone_worst 0]]
puts [format "BUDGET %d of %d pipe pins have no load in the partition: %s" \
        [llength $unused] [llength $pipe_ports] [join $unused " "]]
puts "BUDGET"
puts "BUDGET Clock terms (ps). Term 3 is the top's mean less the partition's, flat. Term 4 is the"
puts "BUDGET top's launch derate beyond the partition's, plus the capture derate on the top's path"
puts "BUDGET to the partition clk pin, each as half the early to late spread."
puts [format "BUDGET %-10s %10s %10s %8s %12s %8s %8s %8s" instance "top mean" "pipe mean" "term 3" \
        "clk pin late" launch capture "term 4"]
dict for {instance figures} $results {
  dict with figures {
    puts [format "BUDGET %-10s %10.1f %10.1f %8.1f %12.1f %8.1f %8.1f %8.1f" $instance $top_mean $mean \
            $early_clock $pin_latency $launch_derate $capture_derate $derates]
  }
}
puts "BUDGET"
puts "BUDGET Worst pipe input of each instance (ps). Top path runs from the top's input delay to"
puts "BUDGET the partition's first load, and the partition models its driver's load delay and wire"
puts "BUDGET there. Edge is the first cell's delay added by the top buffer's slower edge. The"
puts "BUDGET effective delay is the sum of the four terms, the timed one the delay that gives the"
puts "BUDGET partition alone the flat slack."
puts [format "BUDGET %-10s %-16s %5s %8s %6s %7s %6s %7s %7s %7s %9s %5s %7s %7s" instance pin top \
        "top path" model "at pin" edge "term 2" "term 3" "term 4" effective sdc margin timed]
set instance_worst {}
dict for {instance figures} $results {
  set worst_name ""
  dict for {name pin} [dict get $figures pins] {
    if {$worst_name eq "" || [dict get $pin effective] > $worst_effective} {
      set worst_name $name
      set worst_effective [dict get $pin effective]
    }
  }
  set pin [dict get $figures pins $worst_name]
  dict set instance_worst $instance [list $worst_name $worst_effective]
  puts [format "BUDGET %-10s %-16s %5.0f %8.1f %6.1f %7.1f %6.1f %7.1f %7.1f %7.1f %9.1f %5s %7.1f %7.1f" \
          $instance $worst_name [dict get $pin budget] [dict get $pin top_path] [dict get $pin model] \
          [dict get $pin wire] [dict get $pin edge] [dict get $pin term] [dict get $figures early_clock] \
          [dict get $figures derates] [dict get $pin effective] $pipe_input_delay \
          [expr {$pipe_input_delay - [dict get $pin effective]}] [dict get $pin timed]]
}
puts "BUDGET"
puts "BUDGET Over all loaded pipe pins of each instance, min / mean / max (ps)"
puts [format "BUDGET %-10s %6s %22s %22s %22s" instance pins "term 2" effective timed]
dict for {instance figures} $results {
  set pins [dict get $figures pins]
  set columns {}
  foreach key {term effective timed} {
    set values [lmap {name pin} $pins {dict get $pin $key}]
    lappend columns [format "%6.1f %6.1f %6.1f" {*}[min_mean_max $values]]
  }
  puts [format "BUDGET %-10s %6d %22s %22s %22s" $instance [dict size $pins] {*}$columns]
}

# ----------------------------------------------------------------------------
# Margin
# ----------------------------------------------------------------------------

if {$margin_floor ne ""} {
  set least ""
  set short {}
  dict for {instance worst} $instance_worst {
    lassign $worst name effective
    set margin [expr {$pipe_input_delay - $effective}]
    if {$least eq "" || $margin < [lindex $least 1]} {
      set least [list $instance $margin $name]
    }
    if {$margin < $margin_floor} {
      lappend short [format "%s %.1f ps at %s" $instance $margin $name]
    }
  }
  lassign $least instance margin name
  if {$short ne ""} {
    puts [format "FAIL report-pipe-budget: pipe_input_delay %s ps leaves a margin below %s ps at %s" \
            $pipe_input_delay $margin_floor [join $short ", "]]
    exit 1
  }
  puts [format "PASS report-pipe-budget: pipe_input_delay %s ps, least margin %.1f ps at %s/%s (floor %s ps)" \
          $pipe_input_delay $margin $instance $name $margin_floor]
}
