# LAYER CAPACITY
# The platform takes a quarter off every layer for pin access. M6 carries no
# pins, and its straps are blockages already, so the engine's port wires over
# the south SRAM row overflowed M6 by one track on 35 edges that had tracks
# free.
set_global_routing_layer_adjustment M6 0.10
