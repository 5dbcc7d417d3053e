# ============================================================================
# views.tcl
# Abstract and one-corner Liberty view of the routed partition
# ============================================================================
# BACKEND_CORNERS names the one corner of this session.

set out $::env(PIPE_DIR)
set corner $::env(BACKEND_CORNERS)
source flow/pipe/corners.tcl
read_db $out/final.odb

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------
# The timing model would count the driving cell of the clock port into every
# arc (about 25 ps), which the top's own tree and port buffers already have.
# The constraints are copied with the set_driving_cell lines left out.

set handle [open constraints/telemetry_pipe_common.sdc]
set common [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $common {} common
set handle [open $out/views_common.sdc w]
puts -nonewline $handle $common
close $handle

set handle [open $::env(PIPE_FUNC_SDC)]
set func [read $handle]
close $handle
set func [string map [list constraints/telemetry_pipe_common.sdc $out/views_common.sdc] $func]
set handle [open $out/views_func.sdc w]
puts -nonewline $handle $func
close $handle

set clk_period $::env(PIPE_PERIOD)
set ::clock_tree_built 1
read_checked_sdc $out/views_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $out/telemetry_pipe.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name telemetry_pipe_$corner -cell_name telemetry_pipe \
  $out/telemetry_pipe_$corner.lib
# The abstract keeps the wires' own shapes. Merged shapes (the default
# growth) closed the pin columns on M4 and M6 to the top's router, which
# then left 22 markers at the partitions' pin edges. The make rule merges the
# inner shapes of M1 to M3 afterwards (flow/pipe/simplify_abstract.py).
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $out/telemetry_pipe_exact.lef
}

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------
# Sign-off holds the register clock pins to 60 ps at the typical corner.

set worst_slew 0.0
set worst_pin {}
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne {} && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set handle [open $out/clock_slew_$corner.txt w]
puts $handle [format "clock_pin_slew_%s_ps %.1f %s" $corner $worst_slew $worst_pin]
close $handle
