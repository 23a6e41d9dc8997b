# layer adjustments
# the buses reach the top slot on M7 over the tiles and on M3 to M7 in the channels, where the stock 0.25 left too
# few tracks; pin access keeps the stock margin on M2 and M3
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

