# =============================================================================
# sxi_top/placement.tcl : the top's settings for global and detailed placement
# =============================================================================

# The placer's timing-driven rounds run a virtual repair_design and, below
# an overflow of 1.0 by default, keep its buffers. In run S12 the second
# round kept 1,166 buffers at an overflow of 0.19, where the density penalty
# was already high: the last 40 iterations took the wire length from 570,206
# to 767,758 um (+35%), the placed top's signal nets spanned 783,000 um of
# half-perimeter against 614,000 in run S11, and its clock tree, global
# route and setup slack all lost (S12: 1,127,165 um at global route, setup
# -63.3 ps signed off). With every round virtual the rounds still weight the nets by
# slack, and the placement ends at 509,288 um.
set gpl_keep_resize_overflow 0

# The place stage's repair_design then buffers the placed nets alone, and
# builds each long or high-fanout net as a chain along its Steiner tree: 25
# buffers deep from column 0's reset register to its 345 loads, 14 to 18 on
# the 112-load select nets, 8,599 buffers in all, and the reset chain missed
# setup by 49 ps at a cloned clock gate's enable at global route. The
# resizer's full rebuffering, which the placer's kept rounds run after their
# repair, rebuilds those trees for timing: 4,605 buffers in their place, no
# tree deeper than 6, and setup +31.9 ps before timing repair against
# -640.4 ps without it.
set place_rebuffer 1
