# =============================================================================
# grt.tcl : top global route settings
# =============================================================================

# The spine carries the switch's buses across every column, and global
# routing leaves a few gcells over capacity where the supply via stacks of
# both rails fall into one gcell. With no double spacing on the gated trees,
# 41 overflows were left after ten rounds of rip-up (run S2), against 78 and
# no end in sight with it (run C6). Detailed routing resolves the rest or
# lists it.
set congestion_options {-allow_congestion -congestion_iterations 10}
