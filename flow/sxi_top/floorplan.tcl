# =============================================================================
# floorplan.tcl : top outline, lane rows, spine and channels
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set site_width 0.054
set row_height 0.27

# -----------------------------------------------------------------------------
# Lanes by query
# -----------------------------------------------------------------------------

# Instances of each row, west to east by name (u_lane0 before u_lane1).
proc row_instances {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set lane_rows {}
foreach {master pattern orient edge} $macro_places {
  set names [row_instances $master $pattern]
  if {[llength $names] != 4} {
    error "expected four $master matching $pattern, found [llength $names]"
  }
  dict set lane_rows $edge [list $orient $names]
}

set lane_master [[$block findInst [lindex [dict get $lane_rows north] 1 0]] getMaster]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The column pitch is rounded up to 0.432 um, a multiple of both the site
# width and the M5 pitch, so that every lane keeps its pins on the top's
# tracks. The channel grows by less than 0.432 um and stays under 12 um.
set grid         0.432
set column_pitch [expr {ceil(($lane_width + $lane_channel) / $grid) * $grid}]
set die_width    [expr {3 * $column_pitch + $lane_width}]
set die_width    [expr {ceil($die_width / $site_width) * $site_width}]

# The spine starts on a row boundary above the south row.
set spine_y0   [expr {ceil($lane_height / $row_height) * $row_height}]
set spine_y1   [expr {$spine_y0 + $spine_height}]
set die_height [expr {$spine_y1 + $spine_y0}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Lane rows
# -----------------------------------------------------------------------------

# North lanes stand on the spine, south lanes hang from it mirrored.
set row_y [dict create \
  north $spine_y1 \
  south [expr {$spine_y0 - $lane_height}]]

dict for {edge placement} $lane_rows {
  lassign $placement orient names
  set column 0
  foreach name $names {
    set x [expr {$column * $column_pitch}]
    place_macro -macro_name $name -location [list $x [dict get $row_y $edge]] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign $macro_halo halo_x halo_y
    $inst setHalo [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
      [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] 0
    incr column
  }
}

# -----------------------------------------------------------------------------
# Spine rows
# -----------------------------------------------------------------------------

# Rows stay only in the spine, clear of the lane edges by the halo. The
# channels between lanes are left as plain routing channels.
set keep_y0 [expr {round(($spine_y0 + [lindex $macro_halo 1]) * $dbu)}]
set keep_y1 [expr {round(($spine_y1 - [lindex $macro_halo 1]) * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $keep_y0 || $y + $row_dbu > $keep_y1} {
    odb::dbRow_destroy $row
  }
}

# Global placement ignores missing rows, so the rest of the die is blocked
# outright. Otherwise port buffers settle in the channels and legalization
# later drags them into the spine.
set die_x1 [expr {round($die_width * $dbu)}]
set die_y1 [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block 0 0 $die_x1 $keep_y0
odb::dbBlockage_create $block 0 $keep_y1 $die_x1 $die_y1

puts [format "floorplan: die %.3f x %.3f um, column pitch %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $column_pitch [expr {$column_pitch - $lane_width}] $spine_height]
