# ------------------------------------------------------------------
# fastroute.tcl    global routing layers of the top
# ------------------------------------------------------------------

# The global router blocks its top layer wherever a macro obstructs
# the layer just below, which over the lanes would take M7, the only
# layer the pass-through bus has there. Its range therefore runs to
# M8, whose signal capacity is set to nothing since M8 carries only
# the supply mesh. Detailed routing still stops at MAX_ROUTING_LAYER.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
