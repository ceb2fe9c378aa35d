# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY HELD BACK
# Metal2 carries the cells' pin access and the SRAM pins. None of it is held back here, as in the
# gaps between the banks, where no cells stand; gap_routing.tcl holds back 65% over the cell rows
# before global routing, once the macros are placed. Metal4 is the gaps' other vertical layer and
# about 40% used elsewhere: none of it is held back. Metal3 at 0.3: at 0.5 the search and packer
# logic under the north pins overflowed it by 314 tracks. The placer's congestion estimate reads
# these figures; gap_routing.tcl frees Metal3 where no cells stand, for the global route alone.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
