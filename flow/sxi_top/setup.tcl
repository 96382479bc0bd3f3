# =============================================================================
# setup.tcl : top level settings by stage
# =============================================================================

set design sxi_top
set blocks {sxi_lane}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set sdc_func  $root/constraints/sxi_top.func.sdc
set sdc_shift $root/constraints/sxi_top.shift.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set synth_period_ps 1111

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Lanes in two rows of four, column c holding lanes c and c+4. Every lane's
# spine edge faces the spine, so the south row is mirrored.
set macro_places {
  sxi_lane  u_lane[0-3]  R0  north
  sxi_lane  u_lane[4-7]  MX  south
}

set lane_channel  10.8
set spine_height  50.22
set macro_halo    {0 0.54}

set pin_sides {
  west   {fill_* desc_*}
  east   {res*}
  south  {*}
}
set clock_pin core_clk

set tap_halo_x 0.54
set tap_halo_y 0.54

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# M8 at twice the density of M9. With both at 21.6 um the drop at the
# lanes' centres was 1.54% against a limit of 1.25%, most of it along the M7
# and M8 straps that carry each lane's 31.4 mW (run S4). The check's own
# script on the power grid stage with the lanes' power read 1.54% for that
# grid, 1.07% with M8 at 10.8 um, 1.00% with those straps 2.0 um wide
# (1.8 um are used, below the width that needs two cuts in every via), and
# 0.89% with M7 at 5.4 um too, which would take M7's routing tracks.
set strap_pitch_m7 10.8
set strap_pitch_m8 10.8
set strap_pitch_m9 21.6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density   0.55

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Hold is repaired to 8 ps in the stages before detailed routing, and to
# 5 ps in the ECO on the route's extracted wires. From global route to the
# extracted route the top's worst hold at FF fell by 4.1 ps in run S13 and
# 5.2 ps in run S16, and the routed hold rounds work to 2 ps, so the margin
# covers that change. The ECO keeps 5 ps, since each buffer that its repair
# adds is routed again among routed nets (run S18).
#
# SLVT clock and trunk buffers: the lanes' registers sit about 540 ps from
# the block pin against a limit of 600 ps, and the LVT trunk took 282 to
# 303 ps to the lane pins (run C1).
set clock_buffer    BUFx12_ASAP7_75t_SL
set trunk_buffer    BUFx24_ASAP7_75t_SL
set delay_buffer    BUFx2_ASAP7_75t_L
set delay_step      18
set clock_layer     M5
set setup_margin    0
set hold_margin     8
set eco_hold_margin 5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
# Global routing capacity held back on each layer. With 0.25 on every layer,
# detailed routing began with 29,162 violations, two thirds of them on M2
# and M3, while M7 carried 2% of its tracks (run S2). Less room on M2 moves
# wires up; M4, which took the spine's overflow, keeps its share.
set route_adjustments {M2 0.45 M3 0.3 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Buffering and resizing in the ECO, with the changed nets routed again. A
# router pass over the top takes about 8 minutes (run S4).
set eco_route_repair 1
