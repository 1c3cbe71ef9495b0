# Routing layers and the reserve that global routing keeps on each
#
# The platform keeps 25% of every layer. Over the vertical arm M7 is the only free layer and the
# spine takes about half of its tracks, so that reserve pushed spine nets off their straight track
# onto M2 and M4 jogs in the channels. M6 and M7 keep 10%, and the lower layers, which carry the hub
# and the pin fields, keep 15 to 25%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

