# ============================================================================
# route_pipe.tcl
# Global routing capacity of the E0 partition
# ============================================================================

# After repair on global routes, one vertical edge in the stack extractor's
# dense core west of the SRAMs ran one track over (capacity 15, usage 16)
# in the first E0 run. The vertical signal layers keep a little more of
# their tracks, as the horizontal pin layers already do.
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M5 0.20
