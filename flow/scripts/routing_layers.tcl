set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set clock_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment $signal_layers $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $signal_layers
set_routing_layers -clock $clock_layers
