# ============================================================================
# route_pipe.tcl
# Global routing capacity of the E0 partition
# ============================================================================

# After repair on global routes, one vertical edge in the stack extractor's
# dense core behind the west pipe pins ran one track over: capacity 15 and
# usage 16 at x 17 um in the first E0 run at the common 0.25, capacity 21
# and usage 22 at x 13 um at 0.20 once hold repair kept to the endpoints
# that miss. The vertical signal layers keep more of their tracks.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
