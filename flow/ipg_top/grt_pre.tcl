# layer adjustments
# Over the partitions only M6 (horizontal) and M7 (vertical) are free. They
# carry the broadcast, the configuration bus and the clock trunk across the
# row, with the supply via stacks in between, and keep nearly all their
# tracks. The platform's 0.25 stays on M2 to M5. Set here, the placer never
# sees them.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M7 0.05

# The router halves M6 over every partition, because the M6 end of the
# default V6 via is wider than 0.8 of its pitch and M5 below is obstructed.
# No signal via lands on M5 there, so the negative adjustment gives the
# halving back and keeps the 5% of M7. M6 in the channels and the top region
# then counts twice its tracks.
set_global_routing_layer_adjustment M6 -0.9
