# =============================================================================
# pdn_after.tcl : M5 straps kept clear of the lanes' side edges
# =============================================================================

# The spine's M5 pairs run at a 5.4 um pitch, and some stand within a few
# tens of nm of a lane's side edge: VSS 0.048 um east of lane 2 and VDD
# 0.024 um west of lane 3 (and of lanes 6 and 7 below them). Such a strap
# ends at the lane's corner, where its via stack down to the rails takes M2
# to M4 just where the nets to the lane's pins near that corner and the
# channel between the columns meet. The top's route needed 20 passes, its
# last faults all at lane 2's south-east corner, and two of its ECO's
# routing sessions ended with a fault there (VSS against a signal on M4,
# then a short on M2) before a fifth routed clean (run S19). Each M5 strap
# segment, with every via and pad on it, whose edge lies within
# strap_edge_clearance (um) of a lane's side edge is taken out: in S19's
# grid, two pairs in the spine at each of the two middle channels and two
# full-height straps in them. The rails under a spine strap are fed by the
# pairs 5.4 um to either side.
set strap_edge_clearance 1.0

set block [ord::get_db_block]
set clearance [$block micronsToDbu $strap_edge_clearance]
set sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sides [list [$box xMin] [$box yMin] [$box yMax]] [list [$box xMax] [$box yMin] [$box yMax]]
  }
}

# True if an M5 strap from x0 to x1 stands within the clearance of a side
# edge that its y span meets or ends next to
proc strap_near_side {x0 x1 y0 y1 sides clearance} {
  foreach side $sides {
    lassign $side x sy0 sy1
    if {$x1 >= $x - $clearance && $x0 <= $x + $clearance
        && $y1 >= $sy0 - 2 * $clearance && $y0 <= $sy1 + 2 * $clearance} {
      return 1
    }
  }
  return 0
}

set removed_straps 0
set removed_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
          && [strap_near_side [$box xMin] [$box xMax] [$box yMin] [$box yMax] $sides $clearance]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        puts [format "pdn: %s M5 strap at x %.3f to %.3f um, y %.3f to %.3f um taken out" $name \
          [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box xMax]] \
          [$block dbuToMicrons [$box yMin]] [$block dbuToMicrons [$box yMax]]]
        odb::dbSBox_destroy $box
        incr removed_straps
      }
    }
    # Vias whose centre lies on a removed strap (the stacks from M2 up to
    # M5 and the cuts to the M6 straps above), and the pads on M3 and M4
    # inside the strap's width that the stacks stand on
    if {[llength $straps]} {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] ni {M3 M4}} {
            continue
          }
          set pad 1
        } else {
          set pad 0
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach strap $straps {
          lassign $strap x0 x1 y0 y1
          if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1
              && (!$pad || ([$box xMin] >= $x0 - 100 && [$box xMax] <= $x1 + 100))} {
            odb::dbSBox_destroy $box
            incr removed_vias
            break
          }
        }
      }
    }
  }
}
puts "pdn: $removed_straps M5 strap segments within $strap_edge_clearance um of a lane's side edge taken out, with $removed_vias vias and pads"
