# Partition layout settings, read by the flow and by the floorplan check

MAX_ROUTING_LAYER = M6
PLACE_DENSITY = 0.70
# The partition holds no macro, so no keep-out applies.
MACRO_PLACE_HALO = 0 0

# outline
# The floorplan sizes the core rows for the cell area after scan, times the
# layout growth, at the target utilization, and adds the 1.08 um core margin
# on each side. The growth is measured on the routed partition of a 96.12 um
# outline, against its synthesized area after scan (4,835.6 um2, 5,474 flops):
#
#   placed     5,266.7 um2   36,744 cells   1.089
#   clock tree 5,362.0 um2   37,643 cells   1.109
#   routed     5,377.0 um2   37,718 cells   1.112
#
# With 1.11, the rows need 4,835.6 x 1.11 / 0.66 = 8,133 um2, a square of
# 90.18 um. The die side is rounded up to 1.08 um steps, which gives 92.88 um
# with 90.72 x 90.72 um of rows (8,230 um2). The routed cells should then fill
# 65.3% of the rows. The first routing of this outline gave 5,369.0 um2 of
# cells (65.2%), and 64.1% at placement.
LAYOUT_GROWTH = 1.11
TARGET_UTILIZATION = 0.66
