# =============================================================================
# sxi_top/eco.tcl : the top's settings for the timing ECO
# =============================================================================

# Leaf clock nets whose sinks see more than this slew at SS (ps) are split
# in the ECO. The limit is 60 ps at TT; the top's run S5 read 68.2 ps at SS
# for 63.6 ps at TT at its worst sink, so 58 ps at SS leaves about 5 ps at
# TT. The lane keeps its tree as routed: it meets the limit (run S6).
set eco_clock_slew 58

# Buffer chains that may stand ahead of each lane's clock pin. The ECO takes
# the one whose delay at SS brings the lane's flops closest to the middle of
# the top's register window (flow/lib/eco.tcl).
set eco_block_clock_delay {
  {BUFx2_ASAP7_75t_R 1} {BUFx2_ASAP7_75t_R 2} {BUFx2_ASAP7_75t_R 3} {BUFx2_ASAP7_75t_R 4}
  {BUFx4_ASAP7_75t_R 1} {BUFx4_ASAP7_75t_R 2} {BUFx4_ASAP7_75t_R 3}
  {BUFx2_ASAP7_75t_L 1} {BUFx2_ASAP7_75t_L 2} {BUFx2_ASAP7_75t_L 3}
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
