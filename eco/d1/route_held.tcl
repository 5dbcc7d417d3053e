# ============================================================================
# route_held.tcl
# Routes an ECO's changed nets around held wiring
# ============================================================================
# Environment:
#   TECH_LEF, CELL_LEFS, MACRO_LEFS  views of the level
#   D1_HELD_DEF     patched DEF; changed nets without wiring or with kept wiring
#   D1_HELD_NETS    changed nets, one name a line
#   D1_HELD_LAYERS  routing layers of the changed nets (M2-M4)
#   D1_HELD_OUT     routed DEF of this scratch session, for splice_def.py
#   D1_HELD_DRC     violation report of the router
# With D1_HELD_ODB set, the script reads D1_HELD_DEF (then the spliced DEF),
# checks placement, wiring and rules (report in D1_HELD_DRC), and writes
# that database.

source $::env(LAYOUT_TOOL_OPTIONS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(D1_HELD_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Database from the spliced DEF
# ----------------------------------------------------------------------------

if {[info exists ::env(D1_HELD_ODB)]} {
  check_placement
  set wiring_faults [wiring_faults]
  if {$wiring_faults > 0} {
    error "[file tail $::env(D1_HELD_DEF)]: $wiring_faults wiring faults"
  }
  drt::check_drc -output_file $::env(D1_HELD_DRC)
  set handle [open $::env(D1_HELD_DRC)]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  if {$violations > 0} {
    error "[file tail $::env(D1_HELD_DEF)]: $violations violations, see $::env(D1_HELD_DRC)"
  }
  write_db $::env(D1_HELD_ODB)
  exit
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set handle [open $::env(D1_HELD_NETS)]
set changed_names [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
close $handle

set changed {}
set is_changed [dict create]
foreach name $changed_names {
  dict set is_changed $name 1
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(D1_HELD_DEF)"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  lappend changed $net
}

# Lists the wire shapes of a net as {layer x1 y1 x2 y2} or {via name x y}
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# Layers that hold each shape: a via's three, a wire's own
proc shape_layers {shape} {
  if {[lindex $shape 0] eq "via"} {
    set via [lindex $shape 1]
    return [list [$via getBottomLayer] [$via getTopLayer] \
              [[$via getBottomLayer] getUpperLayer]]
  }
  return [list [lindex $shape 0]]
}

proc shape_text {shape} {
  set object [lindex $shape 0]
  if {$object eq "via"} {
    return [list [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
  }
  return [list [$object getName] {*}[lrange $shape 1 end]]
}

set range [split $::env(D1_HELD_LAYERS) -]
set tech [[ord::get_db] getTech]
set bottom_number [[$tech findLayer M1] getNumber]
set top_number [[$tech findLayer [lindex $range 1]] getNumber]

# Shapes of a net that touch a layer outside M1 and the range
proc outside_shapes {net} {
  global bottom_number top_number
  set outside {}
  foreach shape [wire_shapes $net] {
    foreach layer [shape_layers $shape] {
      if {[$layer getNumber] < $bottom_number || [$layer getNumber] > $top_number} {
        lappend outside [shape_text $shape]
      }
    }
  }
  return [lsort -unique $outside]
}

# A changed net may keep its wiring from the patched DEF, and then only its
# new pins are joined to it. Its wire outside the range must stay exactly.
# The router routes anew a net with wire above its top layer, so kept
# wiring above the range raises that layer; the nets' own range still asks for
# the range, and the checks below catch any new wire outside it.
set kept_outside [dict create]
set top_layer [lindex $range 1]
foreach net $changed {
  dict set kept_outside [$net getName] [outside_shapes $net]
  foreach shape [wire_shapes $net] {
    foreach layer [shape_layers $shape] {
      if {[$layer getType] eq "ROUTING" && [$layer getNumber] > [[$tech findLayer $top_layer] getNumber]} {
        set top_layer [$layer getName]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Every other net becomes special, with its wires and vias as special
# shapes of the same size, so the router treats them as fixed obstructions.
# Rip-up ignores dont_touch and FIXED wires, which is why nothing else holds.
# A held clock net keeps its widths but not the double spacing of its
# non-default rule: a new wire may come closer, which the database step
# reports as DRT-9801.

set start [clock seconds]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $is_changed [$net getName]]} {
    continue
  }
  set shapes [wire_shapes $net]
  if {$shapes ne {}} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
      } else {
        odb::dbSBox_create $swire {*}$shape NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
    incr held_shapes [llength $shapes]
  }
  $net setSpecial
  incr held_nets
}
puts "held $held_nets nets with $held_shapes shapes in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set start [clock seconds]
# A net that keeps wires above the range is given guides up to its own top
# layer, so that those wires lie inside them and stay; the others keep to
# the range
set_routing_layers -signal [lindex $range 0]-$top_layer
set within {}
set above {}
foreach net $changed {
  if {[dict get $kept_outside [$net getName]] eq {}} {
    lappend within [$net getName]
  } else {
    lappend above [$net getName]
  }
}
if {$within ne {}} {
  route_nets_on_layers $::env(D1_HELD_LAYERS) $within
}
if {$above ne {}} {
  route_nets_on_layers [lindex $range 0]-$top_layer $above
}
global_route -allow_congestion -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer [lindex $range 0] -top_routing_layer $top_layer \
  -output_drc $::env(D1_HELD_DRC) {*}$::held_route_options -verbose 1
puts "routed [llength $changed] nets in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set faults {}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  lappend faults "$violations routing violations, see $::env(D1_HELD_DRC)"
}

# Only the changed nets are regular now, so these checks see them alone
set wiring_faults [wiring_faults -verbose]
if {$wiring_faults > 0} {
  lappend faults "$wiring_faults wiring faults (opens, dead ends)"
}
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  lappend faults "$antenna_violations antenna violations"
}

foreach net $changed {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set shapes [wire_shapes $net]
  if {$terminals > 1 && $shapes eq {}} {
    lappend faults "[$net getName] is not routed"
  }
  set layers {}
  foreach shape $shapes {
    foreach layer [shape_layers $shape] {
      lappend layers [$layer getName]
    }
  }
  set outside [outside_shapes $net]
  set kept [dict get $kept_outside [$net getName]]
  foreach text $outside {
    if {[lsearch -exact $kept $text] < 0} {
      lappend faults "[$net getName] has new wire outside $::env(D1_HELD_LAYERS): $text"
    }
  }
  foreach text $kept {
    if {[lsearch -exact $outside $text] < 0} {
      lappend faults "[$net getName] lost its wire outside $::env(D1_HELD_LAYERS): $text"
    }
  }
  puts [format "%-40s %3d terminals %4d shapes  %s" [$net getName] $terminals \
          [llength $shapes] [lsort -unique $layers]]
}

write_def $::env(D1_HELD_OUT)
if {$faults ne {}} {
  error "held route failed:\n  [join [lsort -unique $faults] "\n  "]"
}
