set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The floorplan stores these in the database, so the placer's routability
# estimate, global routing and any incremental route read the same values.
# Metal2 and Metal3 keep a reserve for pin access. With 0.65 and 0.5 global
# routing overflowed at the ends of the interior macros, where the nets that
# cannot cross a macro queue to pass round it.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.15
