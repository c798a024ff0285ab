# Global routing keeps 15% of every layer's tracks in reserve, not the
# platform's 25%. With 25% the global routes of this design detoured where the
# detailed router later found room, and the repairs at global routing worked
# on delays that the routed design did not have.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
