# LAYER ADJUSTMENTS
# Global route 02 filled M2 and M3 to 44 and 45% under the platform's even 0.25, and detailed routing
# spent most of its passes there. M2 and M3 give up more of their tracks here, so that global routing
# sends longer wires up. The platform reads its own adjustments at the floorplan, so these are set
# ahead of global routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
