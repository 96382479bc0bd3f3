# =============================================================================
# floorplan.tcl : lane outline, macro columns and summary pair
# =============================================================================

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Core of 2560 sites by 465 rows (138.24 x 125.55 um) inside a margin of two
# rows on every side
set site_width 0.054
set row_height 0.27
set margin     0.54
set core_width  [expr {2560 * $site_width}]
set core_height [expr {465 * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# -----------------------------------------------------------------------------
# Macro lookup
# -----------------------------------------------------------------------------

proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Memory pins sit on M4, 0.048 um apart from the macro origin, so each
# macro is moved down onto that pitch to keep its pins on the tracks.
proc place_memory {inst x y orient} {
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set fine_width  16.72
set fine_height 42.0
set sum_width   8.36
set sum_height  42.0

# -----------------------------------------------------------------------------
# Fine store columns
# -----------------------------------------------------------------------------

# Operand A on the west edge with its pins facing east, operand B on the east
# edge facing west, low half above high half, both flush with the north edge.
set fine_a_low  [find_macro fakeram_256x64 *fine_a*u_low]
set fine_a_high [find_macro fakeram_256x64 *fine_a*u_high]
set fine_b_low  [find_macro fakeram_256x64 *fine_b*u_low]
set fine_b_high [find_macro fakeram_256x64 *fine_b*u_high]

# The two halves stand 0.096 um apart. Abutted, the first read data pin of
# the upper half lay 0.048 um from the lower half's M4 obstruction, where the
# rules ask 0.072 um beside wide metal, and the router left that spacing
# violation at both columns (run S2).
set fine_gap 0.096

set west_x $core_x0
set east_x [expr {$core_x1 - $fine_width}]
set low_y  [expr {$core_y1 - $fine_height}]
set high_y [expr {$low_y - $fine_height - $fine_gap}]

place_memory $fine_a_low  $west_x $low_y  MY
place_memory $fine_a_high $west_x $high_y MY
place_memory $fine_b_low  $east_x $low_y  R0
place_memory $fine_b_high $east_x $high_y R0

# -----------------------------------------------------------------------------
# Summary store pair
# -----------------------------------------------------------------------------

# Side by side at the centre of the north edge, pins facing each other across
# a channel that holds the coarse stage. 14 um keeps every channel row above
# the length that still receives taps.
set sum_a [find_macro fakeram7_256x32 *sum_a*]
set sum_b [find_macro fakeram7_256x32 *sum_b*]

set channel  14.04
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set sum_y    [expr {$core_y1 - $sum_height}]

place_memory $sum_a [expr {$centre_x - $channel / 2 - $sum_width}] $sum_y MY
place_memory $sum_b [expr {$centre_x + $channel / 2}]              $sum_y R0

# -----------------------------------------------------------------------------
# Room for hold buffers at the pin edges
# -----------------------------------------------------------------------------

# Global placement leaves a strip along every pin edge empty. Hold repair after
# the clock tree then finds room for about five BUFx2 per macro input pin (74
# on a fine macro) at 40% fill. The strip is soft, so legalization may use it.
set hold_strip 1.62

proc reserve_pin_edge {inst} {
  set box [$inst getBBox]
  set width [expr {round($::hold_strip * $::dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $width}]
  }
  set blockage [odb::dbBlockage_create $::block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

foreach inst [list $fine_a_low $fine_a_high $fine_b_low $fine_b_high $sum_a $sum_b] {
  reserve_pin_edge $inst
}
