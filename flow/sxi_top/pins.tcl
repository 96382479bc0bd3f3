# =============================================================================
# pins.tcl : top pins by edge, clock at the centre channel
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc scan_ports {bits} {
  set patterns {}
  foreach bit $bits {
    lappend patterns "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
  }
  return [port_names $patterns]
}

# -----------------------------------------------------------------------------
# Spine band and south channels from the placed lanes
# -----------------------------------------------------------------------------

set south {}
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    lappend south [list [$box xMin] [$box xMax]]
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
set south [lsort -integer -index 0 $south]

# Each lane's obstruction covers its whole outline on M1 to M6, so a pin
# that ends at a lane's corner leaves its wire no room beside the lane: pins
# at the ends of the spine band and of the channel mouths broke the spacing
# rules against the lanes at 7 places (run S3). Pins keep lane_clearance from
# every lane outline.
set lane_clearance 1.0

# Mouths of the three channels between the four south lanes, in um.
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set x0 [expr {[lindex $south $index 1] / double($dbu) + $lane_clearance}]
  set x1 [expr {[lindex $south [expr {$index + 1}] 0] / double($dbu) - $lane_clearance}]
  lappend channels [list $x0 $x1]
}
set spine [format "%.3f-%.3f" [expr {$spine_y0 / double($dbu) + $lane_clearance}] \
  [expr {$spine_y1 / double($dbu) - $lane_clearance}]]

# -----------------------------------------------------------------------------
# Clock pin
# -----------------------------------------------------------------------------

# core_clk enters at the mouth of the centre channel and runs straight up to
# the clock root in the middle of the spine.
lassign [lindex $channels 1] x0 x1
set clock_x [expr {round(($x0 + $x1) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0] \
  -pin_size {0.024 0.24} -force_to_die_boundary

# -----------------------------------------------------------------------------
# Pin groups by edge
# -----------------------------------------------------------------------------

clear_io_pin_constraints

# Fill and descriptors on the west edge, results on the east edge, both
# within the spine band since the lanes block M1 to M6 above and below it.
set_io_pin_constraint -region left:$spine  -pin_names [port_names {fill_* desc_*}]
set_io_pin_constraint -region right:$spine -pin_names [port_names {res*}]

# South pins go to the channel that leads to their logic: the register port
# and the reg_clk chain to the centre, lane scan bits to the channel of their
# column pair, the top's core chains west to east.
lassign [lindex $channels 0] west_x0 west_x1
lassign [lindex $channels 1] centre_x0 centre_x1
lassign [lindex $channels 2] east_x0 east_x1

set_io_pin_constraint -region bottom:$centre_x0-$centre_x1 \
  -pin_names [concat [port_names {reg_*}] [scan_ports {17 19}]]
set_io_pin_constraint -region bottom:$west_x0-$west_x1 \
  -pin_names [concat [port_names {core_rst_n test_mode scan_en}] [scan_ports {0 1 2 3 8 9 10 11 16}]]
set_io_pin_constraint -region bottom:$east_x0-$east_x1 \
  -pin_names [scan_ports {4 5 6 7 12 13 14 15 18}]

# -----------------------------------------------------------------------------
# Edges clear of the M6 straps
# -----------------------------------------------------------------------------

# The spine's M6 straps run out to the west and east die edges, and pins
# placed on M6 between them broke the spacing rules against them at 36
# places and shorted to the supplies at two (run S2). Once the grid stands,
# the edge intervals that the straps take, with room for the wide-metal
# spacing on each side, take no pin.
set strap_clearance [expr {round(0.2 * $dbu)}]
set die [$block getDieArea]
set excluded {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
        continue
      }
      set y0 [format %.3f [expr {([$shape yMin] - $strap_clearance) / double($dbu)}]]
      set y1 [format %.3f [expr {([$shape yMax] + $strap_clearance) / double($dbu)}]]
      if {[$shape xMin] <= [$die xMin]} {
        lappend excluded -exclude left:$y0-$y1
      }
      if {[$shape xMax] >= [$die xMax]} {
        lappend excluded -exclude right:$y0-$y1
      }
    }
  }
}
puts "pins: [expr {[llength $excluded] / 2}] edge intervals under M6 straps left free"

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks \
  {*}$excluded
