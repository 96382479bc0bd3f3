# =============================================================================
# grt.tcl : top global route settings
# =============================================================================

# Global routing of the top left 78 overflows after 50 rounds of rip-up (run
# C6), on M4 around the switch's buffers, where the gated clock nets of the
# cloned gates must use M4 and above. The route is taken with its overflow
# after ten rounds, and detailed routing resolves or lists what is left.
set congestion_options {-allow_congestion -congestion_iterations 10}
