set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# crowding on the lower layers slows detailed routing, so global routing leaves them more room
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
