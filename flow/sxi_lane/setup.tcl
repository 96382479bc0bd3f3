# =============================================================================
# setup.tcl : lane partition settings by stage
# =============================================================================

set design sxi_lane
set blocks {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set sdc_func  $root/constraints/sxi_lane.func.sdc
set sdc_shift $root/constraints/sxi_lane.shift.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

set synth_period_ps 1111

# -----------------------------------------------------------------------------
# Floorplan and taps
# -----------------------------------------------------------------------------

set tap_halo_x 0.54
set tap_halo_y 0.54

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Target density of global placement. At 0.62 the cells took 41.6% of the
# area outside the macros but packed into a cluster at 60 to 80% in 10 um
# bins, and detailed routing on M2 to M6 left 20,080 violations after its
# first pass of 95 minutes (run C5). At 0.50 they spread over the free area.
set place_density   0.50

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

set clock_buffer    BUFx12_ASAP7_75t_SL
set clock_layer     M5
set setup_margin    0
set hold_margin     5

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_route_layer M2
set max_route_layer M6
set min_clock_layer M4
# Global routing capacity held back on each layer. With 0.25 on every layer,
# M2 and M3 took 41% and 43% of their tracks against 14% and 13% on M5 and
# M6, and detailed routing began with 16,116 violations, 4,941 of them M2
# end-of-line keep-outs, and took 240 minutes (run S2). Less room low down
# moves the longer wires up.
set route_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0.15}
