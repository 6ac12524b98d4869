# CLOCK LAYERS
set_routing_layers -clock M5-M7
