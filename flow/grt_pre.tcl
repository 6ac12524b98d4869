# CLOCK LAYERS
# The router keeps the upper clock nets on this range. On M5 to M7 alone, with the tree's double-spaced
# rule, the nets below the clock gates detoured round the supply straps (a gate's 23 um net was
# routed over 137 um), and skew on the global routes was 163.9 ps. With M4 added and no rule, the
# same tree had 90.0 ps (run cts-03).
set_routing_layers -clock M4-M7

# LAYER ADJUSTMENTS
# With 0.25 on every layer (the platform's), global routing used M2 to 47.7% and M3 to 40.7% while
# M7 stayed at 1.35%, and the detailed router's first pass left two thirds of its violations on M2
# and M3 (run full-01). Taking more of M2 and M3 out of the global router's capacity moves the
# longer connections up, where the pin-access layers are not crowded.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
