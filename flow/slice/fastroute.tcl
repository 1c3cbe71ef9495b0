# Routing layers and their reserve, which the placer reads too

# The stock reserve of 25% on every layer left a dozen edges overflowing in
# the logic between the columns, while the detailed router closed with room
# to spare, so the layers above M2 keep less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
