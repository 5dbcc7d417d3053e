# ============================================================================
# repair_slew.tcl
# Slew repair that reaches the scan enable tree
# ============================================================================

# Both modes hold scan_en by case analysis, and the timer then gives the
# nets of its tree no slew, so repair_design leaves them alone while
# sign-off still holds them to the library's limit. The case analysis is
# lifted for the repair alone and set again for timing repair.
proc repair_slew {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  repair_design -slew_margin 15 -cap_margin 10 $::repair_case_ports_option
  set_case_analysis 0 $held
}
