# layer capacity
# Metal2 takes the pin access of every row and crowds first, so it is held back
# most; Metal4 and Metal5 are nearly free
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
