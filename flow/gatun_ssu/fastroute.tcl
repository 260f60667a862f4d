# The stock quarter of each layer held back left the strip over the north band's SRAMs, under the AXI pins,
# short of tracks in global routing (GRT-0232, run B13), though detailed routing had cleared the same
# overflow in earlier runs. The top holds back less.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
