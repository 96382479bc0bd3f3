# =============================================================================
# floorplan_bad_setup.tcl : top settings with unmirrored south lanes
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

# The south row is left unmirrored, so its spine edges face the die edge.
# scripts/check_floorplan.py must refuse this file.
set macro_places {
  sxi_lane  u_lane[0-3]  R0  north
  sxi_lane  u_lane[4-7]  R0  south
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

set strap_pitch_m7 10.8
set strap_pitch_m9 21.6

# -----------------------------------------------------------------------------
# Placement and routing
# -----------------------------------------------------------------------------

set place_density   0.55
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
