# =============================================================================
# slew_move.tcl : buffers over the slew limit moved to their loads
# =============================================================================

# The top's ECO of run S21 repaired the routed slew of a BUFx10 net with 25
# loads with a BUFx16f (max_length34502) that the resizer placed 7 um from
# the BUFx10, driving the 13 loads that lay 34 um away on average. Its routed
# net of 230 um gave 97 ps of wire delay and 343 ps of slew at its far loads
# (limit 320), and setup -65.0 ps at SS, where the route had given +3.3 ps.
# This session starts from the ECO's database and its extracted wires. A
# buffer with a load over the slew limit that stands nearer the driver of its
# input than the centre of its loads is moved to that centre, with every
# other cell locked, and the wires of both its nets go. The result is left
# in hold_route_input.odb for the ECO's routing sessions.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/slew.tcl

set stage hold_work
set spef  $build_dir/${stage}_routed.spef
set corners $repair_corners
set clock_tree_built 1
open_stage $stage
set block [ord::get_db_block]

# Routed parasitics, extracted in a session of their own (eco_hold.tcl).
# Extracted here, they stayed in the database, whose route then started
# from no wires at all.
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports test_mode]
report_timing_summary slew_move_before

# Location of an iterm in dbu
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# Buffers to move
set limit [kit_slew_limit]
set moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$driver eq "" || $worst <= $limit || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [$driver getInst]
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set source ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [iterm_point $iterm]
    }
  }
  if {$source eq ""} {
    continue
  }
  set cx 0.0
  set cy 0.0
  foreach iterm $loads {
    lassign [iterm_point $iterm] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {int($cx / [llength $loads])}]
  set cy [expr {int($cy / [llength $loads])}]
  lassign [iterm_point $driver] bx by
  set to_source [expr {abs($bx - [lindex $source 0]) + abs($by - [lindex $source 1])}]
  set to_loads  [expr {abs($bx - $cx) + abs($by - $cy)}]
  if {$to_source >= $to_loads} {
    puts [format "slew_move: %s, %.1f ps at its loads, stands nearer its loads, left in place" \
      [$buffer getName] $worst]
    continue
  }
  lappend moves [list $buffer $input $net $cx $cy $worst]
}

# Moves and legalization
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
foreach move $moves {
  lassign $move buffer input output cx cy worst
  set master [$buffer getMaster]
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach move $moves {
  lassign $move buffer input output cx cy worst
  foreach net [list $input $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [$buffer getLocation] x y
  puts [format "slew_move: %s, %.1f ps at its loads, moved to %.2f %.2f um" [$buffer getName] $worst \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}
global_route -end_incremental -verbose
set_case_analysis 0 [get_ports test_mode]

if {[llength $moves]} {
  write_db $build_dir/hold_route_input.odb
  close [open $build_dir/reports/hold_swaps.txt w]
}
puts "slew_move: [llength $moves] buffers moved"
