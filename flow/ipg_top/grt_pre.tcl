# layer adjustments
# Over the partitions only M6 (horizontal) and M7 (vertical) are free, and they
# carry the broadcast, the configuration bus and the clock trunk straight across
# the row, with the supply via stacks from M8 to the partitions' M5 straps in
# between. Nothing else competes for them, so they keep nearly all their tracks.
# The platform's 0.25 stays on M2 to M5. Set here, the placer never sees them.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
