# Global route of the top

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The trunk nets run east along the strip on M6 and turn down on M7, above
# the strip's own wiring.
set_routing_layers -clock M6-M7
