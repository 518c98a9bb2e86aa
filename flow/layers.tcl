# Metal2 keeps most of its tracks free for pin access, above all along the SRAMs' Metal2 pin
# edges, and Metal3 half. Global routing takes these capacities, and the placer too, so that
# it makes room for the routes where they would overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
