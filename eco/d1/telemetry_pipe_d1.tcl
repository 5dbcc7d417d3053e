# ============================================================================
# telemetry_pipe_d1.tcl
# Partition D1 connections: error counters stop at all ones
# ============================================================================
# D1_START_DB is the routed D0 partition, D1_SPARES its spare list,
# D1_CARRIES the stem of the lists of carry nets that find_nets.py wrote for
# each error counter (STEM.COUNTER.txt), D1_OUTPUT the stem of this round's
# results.

set result $::env(D1_OUTPUT)
source flow/pipe/corners.tcl
source eco/c1/counter_sum.tcl
source eco/c1/round.tcl
source eco/d1/spare_edits.tcl
read_db $::env(D1_START_DB)
set block [ord::get_db_block]
read_spares $block $::env(D1_SPARES)

# ----------------------------------------------------------------------------
# Carry nets
# ----------------------------------------------------------------------------
# The counter's load logic shares one carry chain between the write sum and
# the increment, so no net holds the carry into bit 31 alone. While the
# counter is not written, one net of that chain equals the AND of bits 0 to
# 30; a write opens the clock gate whatever the detect says, so that net
# serves the detect.

proc carry_net {stem counter} {
  set file_name $stem.$counter.txt
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^#} $line] || $line eq ""} {
      continue
    }
    lassign $line name polarity master driver
    if {$polarity ne "inverted"} {
      continue
    }
    set net [[ord::get_db_block] findNet [plain_name $name]]
    if {$net eq "NULL"} {
      error "carry net $name is not in the database"
    }
    return $net
  }
  error "no inverted carry net of counter $counter in $file_name"
}

# ----------------------------------------------------------------------------
# Error counters
# ----------------------------------------------------------------------------
# The clock gate's enable is an OR of the counter's write, its event and
# the reset. The event input moves to event & ~(carry & bit 31), one AO22
# from the event, the inverted carry and bit 31's QN.

set names {2 MALFORMED 3 DISCARDED}
foreach {counter name} $names {
  set gate [$block findInst "u_config.g_counter\\\[$counter\\\].u_gate.gate_cell"]
  if {$gate eq "NULL"} {
    error "$name: no clock gate"
  }
  set enable [[$gate findITerm ENA] getNet]
  set enable_or [net_driver $enable]
  set event [gate_event $gate u_config]
  if {[net_driver $event] eq "NULL" || [lsearch -exact [origin_blocks $event] u_extractor] < 0} {
    error "$name: the event [$event getName] does not come from the extractor"
  }
  set event_pin {}
  foreach iterm [input_iterms $enable_or] {
    if {[$iterm getNet] eq $event} {
      set event_pin $iterm
    }
  }

  set top_flop [$block findInst "u_config.g_counter\\\[$counter\\\].count\\\[31\\\]\$_SDFF_PP0_"]
  if {$top_flop eq "NULL"} {
    error "$name: no flop of bit 31"
  }
  set top_bit_n [[$top_flop findITerm QN] getNet]
  set carry_n [carry_net $::env(D1_CARRIES) $counter]
  puts "$name: enable [$enable getName] at [$enable_or getName], event [$event getName],\
    inverted carry [$carry_n getName], bit 31 QN [$top_bit_n getName]"

  set served [list $event_pin [$top_flop findITerm QN] [output_iterm [net_driver $carry_n]]]
  lassign [centroid $served] x y
  set spare [nearest_spare {AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L} $x $y]
  set counting [use_spare $spare [string tolower $name]_counting \
    [list A1 $event A2 $carry_n B1 $event B2 $top_bit_n] $served]
  move_pin $event_pin $counting
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

hold_free_spares
write_spare_lists $result.spares_used.csv $result.spare_map.csv
write_changed_nets $result.nets.txt
write_db $result.odb
write_def $result.def
