# =============================================================================
# pins.tcl : lane pins on the south spine edge
# =============================================================================

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Clock pin at the centre of the spine edge
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer M5 -location [list $centre_x 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# Every other pin on the same edge
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
