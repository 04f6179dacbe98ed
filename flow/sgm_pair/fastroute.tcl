set_routing_layers -signal Metal2-Metal4

# Metal2 carries most pin access and is kept light. Without Metal5, Metal3
# is the only horizontal layer and stays at a light adjustment too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
