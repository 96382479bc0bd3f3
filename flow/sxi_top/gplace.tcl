# =============================================================================
# sxi_top/gplace.tcl : the top's settings for global placement
# =============================================================================

# The placer's timing-driven rounds run a virtual repair_design and, below
# an overflow of 1.0 by default, keep its buffers. In run S12 the second
# round kept 1,166 buffers at an overflow of 0.19, where the density penalty
# was already high: the last 40 iterations took the wire length from 570,206
# to 767,758 um (+35%), the placed top's signal nets spanned 783,000 um of
# half-perimeter against 614,000 in run S11, and its clock tree, global route and
# setup slack all lost (S12: 1,127,165 um at global route, setup -63.3 ps
# signed off). With every round virtual the rounds still weight the nets by
# slack, the placement ends at 509,288 um, and repair_design in the place
# stage buffers the placed nets instead.
set gpl_keep_resize_overflow 0
