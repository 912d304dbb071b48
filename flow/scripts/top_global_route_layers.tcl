# LAYER CAPACITY
# Read at the floorplan in place of the platform's settings, so that
# placement sees the same capacity as global routing.
# The partitions block M1 to M6, so every north-south wire between the top's
# logic in the north-east and the partitions' pins further south runs in the
# 12 um channel, whose vertical tracks it fills. The platform takes a quarter
# of every layer for pin access, which left the channel beside the engines'
# pins some thousand tracks short. The channel's cells have their pins on M1
# and reach them from M2 and M3, so M3 keeps a tenth for them, the upper
# layers less, and M7, which has no pins, none.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
