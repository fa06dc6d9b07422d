# clock layers
# The floorplan's clock layers are not kept in the database: in run 9 the
# tree was routed mostly on M2 and M3. It is held to M4 and M5 here, the
# layers its wires were estimated on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
