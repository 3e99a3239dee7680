# global routing capacity
# M5 and M6 carry the supply straps, whose tracks are already out of their capacity, so they
# give up a smaller share on top of that than the signal layers; with 0.25 everywhere, six M6
# edges beside a strap overflowed by one track each
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15
set_global_routing_layer_adjustment M7 0.25

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
