# ============================================================================
# layout_options.tcl
# Router options beyond OpenROAD's, used by the layout scripts
# ============================================================================

# Skew bound of the clock tree builder, in ps
set ::tree_skew_option -max_skew

# repair_design buffers ports held by case analysis too
set ::repair_case_ports_option -case_ports

# Wire estimates from the extraction rules in place of the platform's layer
# figures, which overstate resistance
proc estimate_from_extraction_rules {rules} {
  set_extraction_rules_file -flow $rules
}

# ECO rounds keep the netlist's logic and registers: no rebuilt cones and no
# register copies
set ::eco_opt_config {-keep_logic 1 -copy_registers off}

# ECO rounds size and buffer without moving placed cells or remapping logic
set ::eco_setup_options {-skip_cell_moves -skip_remap}

# ECO rounds repair hold only at endpoints that miss it
set ::eco_hold_options {-hold_missed_only}

# Held-nets routing of a metal-only round: a layer range for the named nets
# alone, the router's count of opens and dangling wires, and detailed
# routing without timing-driven choices
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

proc wiring_faults {args} {
  check_wiring {*}$args
}

set ::held_route_options {-no_timing}
