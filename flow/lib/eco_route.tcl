# =============================================================================
# eco_route.tcl : detailed route of the ECO's changes, in a session of its own
# =============================================================================

# Started by route_in_sessions (route_sessions.tcl) for the ECO stage
# ECO_ROUTE_STAGE (eco or hold), which leaves the database to route in
# STAGE_route_input.odb, the swaps to make again after routing in
# reports/STAGE_swaps.txt and the nets whose wires go as well in
# reports/STAGE_blocked_nets.txt (pins, nets, marker areas or boxes whose
# supply via stacks go). Saves ECO_ROUTE_OUTPUT only if the route
# ends without violations, and prints "eco_route: clean" then.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/markers.tcl

set stage  $::env(ECO_ROUTE_STAGE)
set output $::env(ECO_ROUTE_OUTPUT)
set corners $repair_corners
set clock_tree_built 1
open_stage ${stage}_route_input
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $build_dir/reports/${stage}_blocked_nets.txt]
set entries [split [string trim [read $file]] "\n"]
close $file
set destroyed 0
set stack_shapes 0
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  lassign $entry kind name
  if {$kind eq "stacks"} {
    lassign [lrange $entry 1 end] x1 y1 x2 y2
    set x1 [$block micronsToDbu $x1]
    set y1 [$block micronsToDbu $y1]
    set x2 [$block micronsToDbu $x2]
    set y2 [$block micronsToDbu $y2]
    set shapes {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
            continue
          }
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M3 M4}} {
              continue
            }
          }
          if {$layer in {M2 M3 M4}} {
            lappend shapes $box
          }
        }
      }
    }
    foreach box $shapes {
      odb::dbSBox_destroy $box
    }
    incr stack_shapes [llength $shapes]
    continue
  }
  if {$kind eq "area"} {
    # Every signal net whose pins span the marker's box grown by
    # area_margin (um): in the top's S19 ECO, 118 nets around the marker at
    # 1 um.
    set area_margin 1.0
    lassign [lrange $entry 1 end] x1 y1 x2 y2
    set x1 [$block micronsToDbu [expr {$x1 - $area_margin}]]
    set y1 [$block micronsToDbu [expr {$y1 - $area_margin}]]
    set x2 [$block micronsToDbu [expr {$x2 + $area_margin}]]
    set y2 [$block micronsToDbu [expr {$y2 + $area_margin}]]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      set box [$net getTermBBox]
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    continue
  }
  if {$kind eq "pin"} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: instance of pin $name not found"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  } else {
    set net [find_report_net $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name not found"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_route: wires of $destroyed more nets destroyed"
puts "eco_route: $stack_shapes supply vias and pads of M2 to M5 taken out"

# The first passes route the nets without wires, though over the whole
# layout; the later ones work around their markers. Six passes left 12
# violations in the top's ECO of run S13, the seventh none (trial on S14's
# ECO input), so a session may run up to 20; the router stops at the first
# pass without a violation.
set drc_report $build_dir/reports/${stage}_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 -droute_end_iter 20
set violations [count_markers $drc_report]
puts "eco_route: $violations violations left"
if {$violations} {
  exit 3
}

set file [open $build_dir/reports/${stage}_swaps.txt]
set swaps [split [string trim [read $file]] "\n"]
close $file
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  [$block findInst $name] swapMaster [$db findMaster $master]
}
puts "eco_route: [llength $swaps] swaps made again after routing"
estimate_parasitics -global_routing
report_timing_summary ${stage}_estimate
save_stage $output
puts "eco_route: clean"
