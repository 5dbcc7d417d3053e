# ============================================================================
# place_pipe.tcl
# Soft blockages at the D0 partition's SRAM channel mouths
# ============================================================================
# The C1 counter logic crowds the configuration block west into the mouth of
# the channel between the north SRAMs, where the bank's nets rise into the
# channel on M3, and global routing kept one to four edges there a track
# over. Each end of a channel between two side-by-side SRAMs that opens onto
# the core gets a soft blockage across the channel, so that global placement
# keeps logic out of it and repair may still place buffers there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set mouth_depth [expr {round(3.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

set mouths 0
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap <= 0 || $gap > 30 * $dbu} continue
    set y0 [expr {max([$west yMin], [$east yMin])}]
    set y1 [expr {min([$west yMax], [$east yMax])}]
    if {$y1 <= $y0} continue
    foreach {edge opens} [list $y0 [expr {$y0 > [$core yMin] + $dbu}] $y1 [expr {$y1 < [$core yMax] - $dbu}]] {
      if {!$opens} continue
      set blockage [odb::dbBlockage_create $block [$west xMax] [expr {$edge - $mouth_depth}] \
                      [$east xMin] [expr {$edge + $mouth_depth}]]
      $blockage setSoft
      incr mouths
      puts [format "channel mouth: %.2f to %.2f um at y %.2f um" \
        [expr {double([$west xMax]) / $dbu}] [expr {double([$east xMin]) / $dbu}] [expr {double($edge) / $dbu}]]
    }
  }
}
puts "channel mouths: $mouths soft blockages"
