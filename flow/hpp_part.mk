# Partition layout settings, read by the flow and by the floorplan check

MAX_ROUTING_LAYER = M6
PLACE_DENSITY = 0.70
# The partition holds no macro, so no keep-out applies.
MACRO_PLACE_HALO = 0 0
