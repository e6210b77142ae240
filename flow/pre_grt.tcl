# ROUTING RESOURCES
# Signals use Metal2 to Metal5. Metal2 and Metal3 give up more of their tracks to cell pins and rails,
# which keeps the detailed router out of crowded tiles.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
