# GLOBAL ROUTING RESOURCES
# The platform reserves 25% of every layer. On run1 that left 6 gcells overflowed by one track, all
# at the mouth of the reorder store channels, where 1,024 read data bits turn south, with 29% of the
# routing resources used overall. The router's own advice was 18%; 20% is kept on every layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
