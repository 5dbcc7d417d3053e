# ============================================================================
# scan_swap.tcl
# Replace every plain flop with its scan twin
# ============================================================================
# DFFHQNxN becomes SDFHxN of the same Vt. Both have only QN, so the stored
# value and every reader stay as they were. SE goes to scan_en; SI is left
# open until the chains are stitched after the first placement.

set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} $name - size flavour]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $name"
  }

  # Keep the instance's name and nets, so registers pair with the RTL
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain registers without a scan twin"
if {$plain > 0} {
  error "scan swap: $plain registers left without a scan twin"
}
