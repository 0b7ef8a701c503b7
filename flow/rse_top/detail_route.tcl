# ------------------------------------------------------------------
# detail_route.tcl    signal layers of the top back to M7
# ------------------------------------------------------------------

# fastroute.tcl opened M8 to the global router, at no capacity. The
# detailed router reads its range from the database, so the signal
# range ends at MAX_ROUTING_LAYER again before it runs.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
