# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

# Reads the routed database with the parasitics extracted from it and
# repairs what setup and hold still miss at both corners. Threshold voltage
# swaps come first: the kit's three flavours of a cell share one layout
# apart from their implant layers, so a swap leaves every wire in place.
# Where a level allows it (eco_route_repair), buffering and resizing follow,
# and the changes are routed incrementally, together with the nets at the
# router's last violations. Cells that repair leaves alone keep their place;
# only new and resized cells are legalized, and only their nets and the
# marked ones are routed again.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/markers.tcl

# Signal nets that a router report names beside its markers. The supplies
# and the hardened blocks' obstructions stand as they are; only a signal net
# can be routed again.
proc marker_nets {path} {
  set names {}
  if {![file exists $path]} {
    return $names
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  set nets {}
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      # The report escapes brackets that the database may keep plain.
      set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
    }
    if {$net eq "NULL"} {
      error "markers: net $name of $path not found"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}


# -----------------------------------------------------------------------------
# Threshold voltage swaps
# -----------------------------------------------------------------------------

set vt_order {R L SL}

# The same cell one flavour faster (step 1) or slower (step -1), if the
# libraries hold it. The list of cells kept out of repair names functions
# and sizes, so a twin is refused only by a pattern that passes its original
# (the scan flops, held back from repair, may still swap).
proc vt_twin {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set twin $stem[lindex $::vt_order $index]
  foreach pattern $::dont_use {
    if {[string match $pattern $twin] && ![string match $pattern $master]} {
      return ""
    }
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Output pins of the cells that drive a path's data, from its end back to
# the launching register or port. Clock nets end the walk, so that the tree
# is never swapped.
proc data_drivers {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      break
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      break
    }
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend drivers $pin
    }
  }
  return $drivers
}

# Two masters that differ in flavour alone
proc same_layout {first second} {
  return [expr {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $first -> first_stem] &&
                [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $second -> second_stem] &&
                $first_stem eq $second_stem}]
}

proc swap_vt {inst step} {
  set twin [vt_twin [get_property $inst ref_name] $step]
  if {$twin eq ""} {
    return 0
  }
  replace_cell $inst $twin
  return 1
}

# Setup: every data cell of a failing path one flavour faster, for a few
# rounds
proc swap_for_setup {margin rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 1e-3}] -sort_by_slack]
    set drivers {}
    foreach path_end $ends {
      lappend drivers {*}[data_drivers $path_end]
    }
    set changed 0
    set insts {}
    foreach pin $drivers {
      lappend insts [$pin instance]
    }
    foreach inst [lsort -unique $insts] {
      incr changed [swap_vt $inst 1]
    }
    puts "eco: setup round $round, [llength $ends] endpoints, $changed cells faster"
    incr swaps $changed
    if {!$changed} {
      break
    }
  }
  return $swaps
}

# Hold: on each failing path, the data cell with the most setup slack one
# flavour slower, as long as that slack exceeds setup_floor
proc swap_for_hold {margin setup_floor rounds} {
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 1e-3}] -sort_by_slack]
    set paths {}
    foreach path_end $ends {
      lappend paths [data_drivers $path_end]
    }
    set chosen {}
    foreach drivers $paths {
      set best ""
      set best_slack $setup_floor
      foreach pin $drivers {
        set inst [$pin instance]
        set slack [sta::time_sta_ui [get_property $pin slack_max]]
        if {$slack > $best_slack && [vt_twin [get_property $inst ref_name] -1] ne ""} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        lappend chosen $best
      }
    }
    set changed 0
    foreach inst [lsort -unique $chosen] {
      incr changed [swap_vt $inst -1]
    }
    puts "eco: hold round $round, [llength $ends] endpoints, $changed cells slower"
    incr swaps $changed
    if {!$changed} {
      break
    }
  }
  return $swaps
}

set corners $repair_corners
set clock_tree_built 1
open_stage route
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_timing_summary eco_before

# Scan shift paths are repaired too, as in global routing, with scan_en
# taken to arrive 10 ps ahead of the registers' mean clock. Sign-off finds
# that mean at one corner at a time and measured the lane's scan_en paths
# at FF 5.5 ps worse than this session, which loads both corners (-3.8 ps
# against +1.7 ps, run S5).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -min -10 [get_ports scan_en]

# Where every cell stands and what it is, before any change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Swaps first. A cell is slowed for hold only where its own setup slack
# exceeds eco_hold_setup_floor, since one flavour slower costs a slow-corner
# gate up to a third of its delay.
set eco_hold_setup_floor 25
set vt_swaps [swap_for_setup $setup_margin 4]
incr vt_swaps [swap_for_hold $hold_margin $eco_hold_setup_floor 6]
puts "eco: $vt_swaps threshold voltage swaps"
set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
set hold_miss  [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}]

# On a layout that still breaks the routing rules, the router's pass after
# the repair reworks every region with a violation, which took as long as a
# whole routing pass on the lane with its 2,174 violations (run S1). Above
# eco_marker_limit violations the ECO waits for a cleaner route, and the
# misses stand; a few dozen regions cost the pass little.
set eco_marker_limit 100
set route_markers [count_markers $build_dir/reports/route_drc.rpt]

# The router's last violations are repaired here too: the signal nets at
# its markers are routed again from scratch, with every other wire in place.
# The route's own passes rework the whole layout around a few markers at
# several minutes a pass: in run S3 the lane kept 3 violations, at clock
# nets beside supply vias, for two passes, and the top 101 or 102 for ten.
#
# Each router pass after a change covers the whole layout, whatever the
# change: on the lane, the first pass after two new buffers took 8 minutes
# (run S6). A routed repair replaces the swaps only if it routes clean, and
# a level may keep to swaps by setting eco_route_repair to 0.
if {![info exists eco_route_repair]} {
  set eco_route_repair 1
}
if {!$setup_miss && !$hold_miss && !$route_markers} {
  set skip "timing met and no routing violation, nothing to route"
} elseif {!$eco_route_repair} {
  set skip "no routing repair at this level, $route_markers routing violations and the timing below stand"
} elseif {$route_markers > $eco_marker_limit} {
  set skip "$route_markers routing violations left, timing repair not run"
} else {
  set skip ""
}

# The swaps alone are saved first
set_case_analysis 0 [get_ports scan_en]
if {$skip ne ""} {
  puts "eco: $skip"
}
report_timing_summary eco
save_stage eco

if {$skip eq ""} {
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  if {$setup_miss || $hold_miss} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -max_buffer_percent 10 -verbose
  }
  set_case_analysis 0 [get_ports scan_en]
  global_connect

  # Only new and resized cells move in legalization. A cell whose master
  # changed in flavour alone keeps its place and its wires.
  set changed {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set original [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 1] : ""}]
    if {$original ne "" && ($original eq $master || [same_layout $original $master])} {
      if {$original ne $master} {
        lappend swapped [list $inst $original $master]
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Wires of every net on a changed cell are routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set rerouted 0
  foreach net [marker_nets $build_dir/reports/route_drc.rpt] {
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr rerouted
    }
  }
  puts "eco: $rerouted nets at router violations to route again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %d cells new or resized, %d nets to route again" [llength $changed] [dict size $nets]]
  global_route -end_incremental -verbose

  # The router sees each swapped cell with its original master, whose pin
  # access the routed layout settles: a flavour new to the layout stopped it
  # ten minutes in with DRT-1231 at an untouched flop. The swaps are made
  # again once it is done.
  set db [ord::get_db]
  foreach swap $swapped {
    lassign $swap inst original master
    $inst swapMaster [$db findMaster $original]
  }

  # The clock trees' non-default rules are dropped for this route. Read back
  # with them, the lane's 195 clock nets under such a rule gave 678 spacing
  # faults on M1 and M2 in the first pass, 559 of them against the rails,
  # where the route had ended clean and sign-off's DRC passes; without them
  # the pass left none (run S6). The wires already keep the wider spacing.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  set drc_report $build_dir/reports/eco_drc.rpt
  # The first three passes route only the nets without wires, though over
  # the whole layout; the two after them work around their markers. A layout
  # still short of clean then is discarded below, as is one that the router
  # gives up on: on the top of run S5 it found no access to a scan enable
  # whose net the repair had buffered (DRT-1231), with the wires around it
  # in place.
  if {[catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
                -droute_end_iter 4} message]} {
    puts "eco: detailed_route stopped: $message"
    set violations -1
  } else {
    set violations [count_markers $drc_report]
    puts "eco: $violations violations left"
  }

  if {$violations} {
    puts "eco: routed repair discarded, the swaps saved above stand"
  } else {
    foreach swap $swapped {
      lassign $swap inst original master
      $inst swapMaster [$db findMaster $master]
    }
    puts "eco: [llength $swapped] swaps made again after routing"
    estimate_parasitics -global_routing
    report_timing_summary eco_estimate
    save_stage eco
  }
}
