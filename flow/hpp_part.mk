# Partition layout settings, read by the flow and by the floorplan check

MAX_ROUTING_LAYER = M6
PLACE_DENSITY = 0.70
# The partition holds no macro, so no keep-out applies.
MACRO_PLACE_HALO = 0 0

# outline
# The floorplan sizes the core rows for the cell area after scan, times the
# layout growth, at the target utilization, and adds the 1.08 um core margin
# on each side. The growth is the routed cell area over the synthesized area
# after scan (4,835.5 um2, 5,474 flops), measured on the routed partition:
#
#   run  repair                          outline    routed       growth
#   P3   default price                   92.88 um   5,369.0 um2  1.11
#   P5   price 20, slack kept            92.88 um   5,811.4 um2  1.20
#   P6   price 20, spare slack given up  95.04 um   5,679.7 um2  1.17
#
# With 1.17, the rows need 4,835.5 x 1.17 / 0.66 = 8,572 um2, a square of
# 92.59 um. The die side is rounded up to 1.08 um steps, which gives 95.04 um
# with 92.88 x 92.88 um of rows (8,627 um2, die 9,033 um2). At 1.20 the side
# would round up to 96.12 um, whose die of 9,239 um2 is over the outline goal.
LAYOUT_GROWTH = 1.17
TARGET_UTILIZATION = 0.66
