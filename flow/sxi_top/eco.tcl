# =============================================================================
# sxi_top/eco.tcl : the top's settings for the timing ECO
# =============================================================================

# Leaf clock nets whose sinks see more than this slew at SS (ps) are split
# in the ECO. The limit is 60 ps at TT, and TT reads 0.93 to 0.94 of SS at
# the worst sink (68.2 ps at SS for 63.6 ps at TT in run S5, 75.1 for 70.6
# in run S21), so 62 ps at SS stands for about 58 ps at TT. A split is not
# free: its new wires cross the switch's crowded routing, and in run S21
# one on a leaf at 58.7 ps, under the limit at TT, made its clock gate's
# other leaves 20 ps later. The lane keeps its tree as routed: it meets
# the limit (run S6).
set eco_clock_slew 62

# Buffer chains that may stand ahead of each lane's clock pin. The ECO takes
# the one whose delay at SS brings the lane's flops closest to the middle of
# the top's register window (flow/lib/eco.tcl).
#
# The lane's view counts its tree from an ideal edge, and the chain is
# timed here as driving the lane's pin without the wire (about 26 um, 4 fF)
# that it takes over. With BUFx2 chains, the flat timing of run S11 with
# the parasitics joined put the lanes' flops 20 to 53 ps later than planned:
# lane 2's BUFx2 (44.3 ps here) drove its pin with 100 ps of slew, which
# slowed the lane's first clock buffer by about 12 ps, its wire added about
# 10 ps, and its step overshot the target by 18 ps. The chains are
# therefore of strong buffers only, whose slew at the pin (23 to 55 ps) and
# whose wire (2 to 7 ps) the estimate misses little: from about 19 ps (one
# BUFx12f) over 24 (one BUFx6f) and 41 ps (one BUFx4) upward.
set eco_block_clock_delay {
  {BUFx12f_ASAP7_75t_R 1} {BUFx6f_ASAP7_75t_R 1} {BUFx4_ASAP7_75t_R 1}
  {BUFx12f_ASAP7_75t_R 2} {BUFx6f_ASAP7_75t_R 2} {BUFx4_ASAP7_75t_R 2}
  {BUFx12f_ASAP7_75t_R 3} {BUFx6f_ASAP7_75t_R 3} {BUFx4_ASAP7_75t_R 3}
}

# The top's slew misses are repaired here too. With the 43 buffers that
# repair_design placed for the 85 misses of run S5, the routed repair's
# first router pass reached 1,151 violations by 60% of the layout, where
# three hold buffers alone had left one (run S7 trials). The global route
# now repairs to 60% of the limit, and run S9 left 9 pins over it after
# routing, on three nets: a placement buffer driving 124 um to one gate, an
# input port 128 um from its buffer, and a scan enable buffer driving 23
# clock gate and register enables over 86 um. Their routed slew read two to
# three times the estimates, so the ECO repairs each net over 90% of the
# limit on its own, with short wires (flow/lib/eco.tcl, run S11).
set eco_slew_repair 1

# The routed repair is timed again on its extracted wires, and paths under
# this hold slack (ps) get threshold voltage swaps (flow/lib/eco_hold.tcl).
# Run S15 read -1.1 ps at FF there, after the repair had moved a capture
# clock; the final stage and sign-off read the same extracted figures.
set eco_routed_hold_margin 2

# Paths into a lane's pins were held to 12 ps up to run S17: at lane 7's
# scan inputs flat timing read hold 8.4 and 7.9 ps worse than the top did
# through the lane's timing view (run S15). The cause was the view, whose
# checks write_timing_model times with no derate; the routed view carries
# the derate since (flow/lib/view_derate.tcl), and these paths are held to
# the level's margin.
set eco_routed_block_hold_margin 2

# The same rounds first swap for setup, on the extracted wires, to this
# slack (ps). The routed figures equalled sign-off's in run S21 (setup
# -32.8 ps, hold +2.1 ps); 2 ps is kept in hand as for hold.
set eco_routed_setup_margin 2
