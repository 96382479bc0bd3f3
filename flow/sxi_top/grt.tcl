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

# Global routing capacity held back on each layer in this stage. The spine
# is short of horizontal tracks: with the level's route_adjustments (M2
# 0.45) the global route took M2's excess onto M4 and M6 and ended with 409
# overflows, 218 of them on M4 (run S3, first attempt), against 45 with 0.25
# on every layer (run S2). Here M2 and M3 keep 0.25 and the upper layers give
# more: M4 and M6 are the spine's horizontal layers above M2. The CTS stage,
# which sources this file for the congestion options, balances on the
# level's route_adjustments and does not read these.
set grt_route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# The switch's result paths lost 88 ps of setup (median, up to 115 ps) from
# the global route's estimate to the extracted routed database, against
# 14 ps on other endpoints: the crossbar's select nets fan out to 25 gates
# over 90 um and were routed longer than estimated (run S4). Repair at the
# clock tree and global route stages therefore works to a setup margin of
# 60 ps. The ECO repairs on extracted parasitics with no margin.
set setup_margin 60

# test_mode is held by case analysis in both modes, and repair passes over a
# constant net: its port buffer's net reached 2.92 ns of slew at four gates
# (run S4). It is freed until the constraints are read again.
unset_case_analysis [get_ports test_mode]

# Slew at the routed top came out above the global route's estimate on long
# nets: 85 pins over the 0.32 ns limit at SS after the routed ECO, worst
# 0.436 ns at the input buffer input413 and 0.416 ns at the scan enables of
# the switch's cloned clock gates in column 1 (run S8), where this stage's
# repair worked to 90% of the limit: 0.436 ns is 1.51 times that target.
# Repair here therefore works to 60% of the limit, which allows 1.67. The
# hold buffers that the timing rounds put on scan_en can drive those same
# enables, so the second round repairs slew again first.
set grt_slew_margin 40
set grt_round_slew_repair 1
