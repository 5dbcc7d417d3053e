# ============================================================================
# clock_report.tcl
# Insertion delay and skew at the top's port registers
# ============================================================================

# Registers that a port feeds or that drive a port, by their clock pins.
# Partition pins and SRAMs are left out, since sign-off counts only the
# top's own registers.
proc port_register_clock_pins {ports} {
  set found {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} continue
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin] == 1} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict values $found]
}

# Rising-edge arrival of clock at a pin in one corner, midway between early
# and late, in ps
proc clock_arrival_ps {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock report: no $clock arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2.0}
}

proc report_clock_figures {metrics_name} {
  upvar 1 $metrics_name metrics
  set groups {
    clk  {timestamp* report0_* report1_* report2_* report3_*}
    pclk {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  }
  foreach corner [lmap scene [sta::corners] { $scene name }] {
    foreach {clock ports} $groups {
      set pins [port_register_clock_pins $ports]
      if {[llength $pins] == 0} {
        error "clock report: no port register on $clock"
      }
      set arrivals [lmap pin $pins { clock_arrival_ps $pin $clock $corner }]
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set spread [expr {max($high - $mean, $mean - $low)}]
      dict set metrics port_registers_${clock} [llength $pins]
      dict set metrics insertion_${clock}_${corner}_ps [format "%.1f %.1f %.1f" $low $mean $high]
      dict set metrics port_skew_${clock}_${corner}_ps [format %.1f [expr {$high - $low}]]
      dict set metrics port_offset_${clock}_${corner}_ps [format %.1f $spread]
    }
  }
}
