# clock trunks on M5 and M6; leaf nets, which reach register pins, take the signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# the stock 0.25 left a few edges of the SRAM crossbar over their adjusted capacity at 27% mean use;
# the lower layers keep a little less in reserve for the detailed router
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.25

