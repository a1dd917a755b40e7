# Top layout settings, read by the flow and by the floorplan check

MAX_ROUTING_LAYER = M7
PLACE_DENSITY = 0.70
# Keep-out around each register file, in um (x y). Partitions abut their port strips and take none.
MACRO_PLACE_HALO = 2.16 2.16
