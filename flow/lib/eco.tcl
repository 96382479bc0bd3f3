# =============================================================================
# eco.tcl : timing ECO on the routed database
# =============================================================================

# Reads the routed database with the parasitics extracted from it, repairs
# what setup and hold still miss at both corners, and routes the changes
# incrementally, together with the nets at the router's last violations.
# Cells that repair leaves alone keep their place; only new and resized
# cells are legalized, and only their nets and the marked ones are routed
# again. A database that meets timing with no violation passes through
# unchanged. Repair is off for now (eco_repair, below): routing it cost
# whole router passes.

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

set corners $repair_corners
set clock_tree_built 1
open_stage route
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_timing_summary eco_before

# Scan shift paths are repaired too, as in global routing.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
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
# Routing a repair costs whole router passes here. On the lane of run S3,
# the 21 cells that repair changed for -1.4 ps of setup and -0.4 ps of hold
# sent the router over the whole layout again: 739 violations after its
# first pass (26 minutes) and its second pass half done after 20 more,
# beside the top's routing. Until that cost is bounded, eco_repair is 0: the
# stage reports the routed database's timing and markers and passes it on
# unchanged, and what it would repair stands in the sign-off run.
set eco_repair 0
if {!$eco_repair} {
  set skip "repair off (eco_repair 0), $route_markers routing violations and the timing above stand"
} elseif {$route_markers > $eco_marker_limit} {
  set skip "$route_markers routing violations left, timing repair not run"
} elseif {!$setup_miss && !$hold_miss && !$route_markers} {
  set skip "timing met and no routing violation on the routed database, nothing to repair"
} else {
  set skip ""
}

if {$skip ne ""} {
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: $skip"
  save_stage eco
} else {
  set block [ord::get_db_block]

  # Where every cell stands and what it is, before repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {$setup_miss || $hold_miss} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
      -max_buffer_percent 10 -verbose
  }
  set_case_analysis 0 [get_ports scan_en]
  global_connect

  # Only new and resized cells move in legalization.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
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

  set drc_report $build_dir/reports/eco_drc.rpt
  # The first pass routes the open nets and reworks every region that still
  # holds a violation; the passes after it work around their markers only,
  # and stop once none is left.
  detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter 5
  puts "eco: [count_markers $drc_report] violations left"

  estimate_parasitics -global_routing
  report_timing_summary eco_estimate
  save_stage eco
}
