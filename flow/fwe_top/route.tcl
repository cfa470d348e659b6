foreach layer {M2 M3} {
    set_global_routing_layer_adjustment $layer $low_layer_adjustment
}
set_global_routing_layer_adjustment M4-M7 $high_layer_adjustment
