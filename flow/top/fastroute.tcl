# GLOBAL ROUTING RESOURCES
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 next to the cell pins fills first, so it gets the largest reserve
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TopMetal1 keeps no reserve. The router already counts its tracks at width plus
# spacing (3.28 um), about two a gcell, so a 15% reserve rounded every other gcell down
# to one, and TopMetal1 is the only vertical layer over the step tables.
set_global_routing_layer_adjustment TopMetal1 0.0
