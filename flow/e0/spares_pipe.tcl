# ============================================================================
# spares_pipe.tcl
# Spare grid and cluster of the E0 partition
# ============================================================================

# Grid over the whole core; the rows already stop at the SRAM halos. The
# squares' half diagonal is 13.1 um, and the reach is aimed at 14.3 um so
# that the routed reach stays within 15 um.
set spare_pitch 18.5
set spare_reach 14.3

# Cluster beside the counters, sized for a change of the C1 class: its
# kinds, with larger drives in place of threshold swaps. It stands south and
# east of them, under the outer north SRAM, since the bank's nets to that
# SRAM rise through the channel's mouth west of the counters and overflowed
# the router there with the cluster centred on them.
set spare_anchor u_config.g_counter*
set spare_cluster_shift {7.0 -9.0}
set spare_cluster {
  AO22x1_ASAP7_75t_L   28
  AO22x2_ASAP7_75t_L    8
  AND2x2_ASAP7_75t_L   26
  AND2x4_ASAP7_75t_L    8
  BUFx2_ASAP7_75t_L    20
  BUFx4_ASAP7_75t_L    10
  XOR2x1_ASAP7_75t_L   24
  XOR2x2_ASAP7_75t_L    6
  AND4x1_ASAP7_75t_L   10
  AND4x2_ASAP7_75t_L    4
  AND3x1_ASAP7_75t_L    6
  AND3x2_ASAP7_75t_L    2
  AND5x1_ASAP7_75t_L    3
  INVx1_ASAP7_75t_L     4
  INVx3_ASAP7_75t_L     4
  OR2x2_ASAP7_75t_L     2
}

# The cluster adds a tenth to the density of the rows it spreads over
set spare_cluster_density 0.1

set spare_map $::env(PIPE_DIR)/spares.csv

# A spare flop's scan enable stays within the placement's fanout bound
set spare_scan_fanout 24

source flow/d0/spares.tcl
