# layer adjustments
# The channels between the partitions are only 12 um wide, and the centre
# channel overflowed at the partitions' adjustments, so every layer keeps more
# of its tracks here.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.05

# the partitions block M1 to M6, so only M7 crosses them
set_routing_layers -signal M2-M7 -clock M4-M7
