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
source [file dirname [info script]]/slew.tcl
source [file dirname [info script]]/markers.tcl
source [file dirname [info script]]/vt_swap.tcl
source [file dirname [info script]]/route_sessions.tcl

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# A leaf clock net whose register clock pins see more slew than
# eco_clock_slew (ps, at the slowest corner loaded) is split: a twin of its
# buffer, fed from the same net, takes the group of sinks whose centre lies
# further from the buffer. The top's run S5 read 68.2 ps at SS and 63.6 ps
# at TT (limit 60, at TT) at the far sinks of one BUFx12 with 12 flops
# spread over 25 um by 24 um; the wire, not the buffer, made that slew.
#
# The sinks are parted into two groups by location in both directions
# (split_points). The twin stands between the buffer and the far group's
# centre, where its input wire and its longest wire to a sink are about
# equal. Split at the median of the wider side alone, a twin of run S21 got
# sinks 47 um apart across the other side (70.6 ps at TT); placed at its
# group's centre, 21 um from the net that feeds it, another took a routed
# input branch of about 23 fF, which made every other leaf of its clock
# gate 20 ps later.

# Two groups of points {key x y}: split at the median of the wider side,
# then a few rounds of each point to the nearer centre (Manhattan)
proc split_points {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
  for {set round 0} {$round < 6} {incr round} {
    set centres {}
    foreach group $groups {
      lappend centres [points_centre $group]
    }
    set next [list {} {}]
    foreach point $points {
      set best 0
      set best_distance ""
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset next $best [concat [lindex $next $best] [list $point]]
    }
    if {![llength [lindex $next 0]] || ![llength [lindex $next 1]] || $next eq $groups} {
      break
    }
    set groups $next
  }
  return $groups
}

proc points_centre {points} {
  set cx 0.0
  set cy 0.0
  foreach point $points {
    set cx [expr {$cx + [lindex $point 1]}]
    set cy [expr {$cy + [lindex $point 2]}]
  }
  return [list [expr {$cx / [llength $points]}] [expr {$cy / [llength $points]}]]
}

proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    # Only leaf nets: a net into a buffer or into a hardened block's clock
    # pin is part of the trunk, whose balance the tree set. A leaf may also
    # feed clock gates and the inverters of lock-up latches. Slew is judged
    # at the registers, as sign-off judges it.
    set worst 0
    foreach iterm $sinks {
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isBlock] || [string match BUF* [$sink_master getName]]} {
        set worst -1
        break
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $limit} {
      lappend split [list $net $driver $sinks $worst]
    }
  }
  set index 0
  set touched {}
  foreach item $split {
    lassign $item net driver sinks worst
    set inst [$driver getInst]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    lassign [$driver getAvgXY] ok dx dy
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list $iterm $x $y]
    }
    set far ""
    set far_distance -1
    foreach group [split_points $points] {
      lassign [points_centre $group] cx cy
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $far_distance} {
        set far $group
        set far_distance $distance
        set far_centre [list $cx $cy]
      }
    }
    # The twin goes from the buffer towards the group's centre until its
    # input wire is as long as its longest wire to a sink.
    lassign $far_centre cx cy
    set radius 0.0
    foreach point $far {
      set radius [expr {max($radius, abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy))}]
    }
    set step [expr {$far_distance > 0 ? min(1.0, 0.5 + $radius / (2.0 * $far_distance)) : 1.0}]
    set centre [list [expr {int($dx + $step * ($cx - $dx))}] [expr {int($dy + $step * ($cy - $dy))}]]
    while {[$block findInst eco_clock_twin_$index] ne "NULL"} {
      incr index
    }
    set twin [odb::dbInst_create $block [$inst getMaster] eco_clock_twin_$index]
    set twin_net [odb::dbNet_create $block eco_clock_net_$index]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $twin_net
      }
    }
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}$centre
    $twin setPlacementStatus PLACED
    lappend touched $net $input
    puts [format "eco: clock net %s, %.1f ps at its sinks, split: %d of %d sinks to %s" \
      [$net getName] $worst [llength $far] [llength $sinks] [$twin getName]]
  }
  return $touched
}

# -----------------------------------------------------------------------------
# Clock delay into the hardened blocks
# -----------------------------------------------------------------------------

# The top's tree was balanced against the lanes' latest flops, which left
# the lanes' earliest flops 124.7 ps ahead of the top's latest at SS in
# flat timing (run S6), against a skew limit of 100 ps among flops. Each
# hardened block's clock pin gets the chain of buffers, from a level's
# candidates ({master count} each), that brings the window of its flops
# closest to the middle of the top's own register window at the slow
# corner. The block's window is its pin's arrival plus the minimum and
# maximum clock tree paths of its timing view.

# Latency at a pin, ps at the slow corner
proc pin_latency {name} {
  # Arrivals are searched again after each change of the netlist.
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk [lindex $::corners 0]]]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A chain of count buffers ahead of a pin, placed at the net's driver;
# returns its instances and nets. Placed at a lane's clock pin, the rows
# along the lanes' spine edges took them, whose rails sign-off finds up to
# 13.4 mV (1.9%) below the supply (run S7).
proc add_chain {iterm master count prefix} {
  set block [ord::get_db_block]
  lassign [[[[$iterm getNet] getFirstOutput] getInst] getLocation] lx ly
  set made {}
  for {set k 0} {$k < $count} {incr k} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    # A net and an instance of one name make the netlist unreadable.
    set output [odb::dbNet_create $block ${prefix}_${index}_net]
    $output setSigType CLOCK
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lappend made [list $buffer $output]
  }
  return $made
}

# Takes a chain out again, the pin back on the net ahead of it
proc remove_chain {iterm made} {
  set input [[[lindex $made 0 0] findITerm A] getNet]
  $iterm disconnect
  foreach pair [lreverse $made] {
    lassign $pair buffer output
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $iterm connect $input
}

proc delay_block_clocks {candidates} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set slow [lindex $::corners 0]

  # The top's own registers on core_clk
  set values {}
  dict for {pin times} [dict get [::clock_arrival::latencies] core_clk] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend values [sta::time_sta_ui [dict get $times $slow]]
    }
  }
  set t0 [tcl::mathfunc::min {*}$values]
  set t1 [tcl::mathfunc::max {*}$values]
  puts [format "eco: top registers at %.1f to %.1f ps" $t0 $t1]

  set touched {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set view [lsearch -inline $::libs($slow) */[$master getName]_$slow.lib]
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> m0] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> m1]} {
      error "eco: no clock tree paths in $view"
    }
    if {$m1 - $m0 <= $t1 - $t0} {
      set target [expr {(($t0 - $m0) + ($t1 - $m1)) / 2.0}]
    } else {
      set target [expr {(($t0 + $t1) - ($m0 + $m1)) / 2.0}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set name [iterm_name $iterm]
      set before [pin_latency $name]
      set need [expr {$target - $before}]
      set best ""
      set best_error [expr {abs($need)}]
      foreach candidate $candidates {
        lassign $candidate master_name count
        set made [add_chain $iterm [$db findMaster $master_name] $count eco_block_clock]
        set delay [expr {[pin_latency $name] - [pin_latency [iterm_name [[lindex $made 0 0] findITerm A]]]}]
        remove_chain $iterm $made
        if {abs($need - $delay) < $best_error} {
          set best $candidate
          set best_error [expr {abs($need - $delay)}]
          set best_delay $delay
        }
      }
      if {$best eq ""} {
        puts [format "eco: %s at %.1f ps, target %.1f ps, left as it is" $name $before $target]
        continue
      }
      lappend touched $net
      lassign $best master_name count
      add_chain $iterm [$db findMaster $master_name] $count eco_block_clock
      puts [format "eco: %s at %.1f ps, target %.1f ps: %d %s, %.1f ps" \
        $name $before $target $count $master_name $best_delay]
    }
  }
  return $touched
}

set corners $repair_corners
set clock_tree_built 1
open_stage route
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints find when they are read (port budgets follow the tree). Read
# before the parasitics, they took the arrival without wires: in run S19 the
# final session read the top's hold at +2.1 ps, and with the constraints
# read again after the parasitics, -1.17 ps at FF from desc_data[1] to its
# register, as sign-off reads it. So they are read again here.
read_constraints
set_propagated_clock [all_clocks]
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
# exceeds eco_hold_setup_floor (vt_swap.tcl). A level may hold the routed
# layout to a hold margin of its own (eco_hold_margin, ps), apart from the
# one that the stages before routing work to.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
set vt_swaps [swap_for_setup $setup_margin 4]
incr vt_swaps [swap_for_hold $eco_hold_margin $eco_hold_setup_floor 6]
puts "eco: $vt_swaps threshold voltage swaps"
set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
set hold_miss  [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}]

# Slew and capacitance are counted with the test ports free, since sign-off
# checks both modes and a pin held constant has no slew. The top's run S5
# kept 88 pins over the slew limit at SS after routing (up to 0.435 ns, at
# input buffers and at the enables of cloned clock gates), which the global
# route's repair had met on its own estimates.
unset_case_analysis [get_ports test_mode]
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports test_mode]
puts "eco: $electrical_misses pins over their slew or capacitance limit"

# Clock slew is repaired where a level names its limit (eco_clock_slew, ps
# at the slow corner), and the hardened blocks' clocks are delayed where it
# names candidate buffer chains (eco_block_clock_delay), in its own
# flow/LEVEL/eco.tcl.
set eco_clock_slew 0
# A level that names a hold margin (ps) here gets a hold round of swaps on
# the routed repair's extracted wires (eco_hold.tcl), and may name another
# for paths that end at a hardened block's pin. The same round first swaps
# for setup up to eco_routed_setup_margin (ps, the level's setup_margin
# unless it names one).
set eco_routed_hold_margin ""
set eco_routed_block_hold_margin ""
set eco_routed_setup_margin $setup_margin
set eco_block_clock_delay {}
# Slew and capacitance repair in the routed repair, unless a level turns it
# off (eco_slew_repair 0).
#
# The estimates that the repair works on read a fraction of the routed
# slew: on the top of run S11, the placement estimate gave 155, 158 and 185
# ps where the routed parasitics gave 339, 421 and 330 ps (a scan enable net
# of 23 loads, a placement buffer's 124 um net whose route ran 189 um, mostly
# on M4, and an input port's net). The global route had repaired them to
# 60% of the limit on its own estimates, and the ECO's repair_design,
# whose changed nets got no estimate at all (EST-0027, wire load models),
# left the first one at 0.34 ns after routing (run S10). A net whose routed
# slew at any load exceeds eco_slew_threshold percent of the kit's limit is
# therefore repaired on its own: to eco_slew_margin percent below the limit,
# with wires of at most eco_slew_wire_length um, so that a segment stays
# under the limit even at two to three times its estimate, and with its
# changed parts estimated on placement.
set eco_slew_repair 1
set eco_slew_threshold 90
set eco_slew_margin 40
set eco_slew_wire_length 80
if {[file exists $root/flow/$level/eco.tcl]} {
  source $root/flow/$level/eco.tcl
}

# Signal nets with a load pin whose slew exceeds threshold ps, at the worst
# corner loaded
proc slew_nets {threshold} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && $pin ne "" && [get_property $pin slew_max] > $threshold} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}
unset_case_analysis [get_ports test_mode]
set slew_repair_nets [expr {$eco_slew_repair ?
  [slew_nets [expr {$eco_slew_threshold / 100.0 * [kit_slew_limit]}]] : {}}]
set_case_analysis 0 [get_ports test_mode]
puts "eco: [llength $slew_repair_nets] nets over $eco_slew_threshold% of the slew limit to repair"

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
if {!$setup_miss && !$hold_miss && !$route_markers && !($electrical_misses && $eco_slew_repair) &&
    ![llength $slew_repair_nets] && !$eco_clock_slew &&
    ![llength $eco_block_clock_delay]} {
  set skip "timing met, no slew miss and no routing violation, nothing to route"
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
  # Nets whose sinks change while their driver stays in place
  set touched_nets {}
  if {[llength $eco_block_clock_delay]} {
    lappend touched_nets {*}[delay_block_clocks $eco_block_clock_delay]
  }
  if {$eco_clock_slew} {
    lappend touched_nets {*}[split_clock_nets $eco_clock_slew]
  }
  if {$eco_slew_repair && ($electrical_misses || [llength $slew_repair_nets])} {
    unset_case_analysis [get_ports test_mode]
    est::set_parasitics_src placement
    # The resizer's buffer count starts again at each net, so the count of
    # each call is summed (the one count over all calls read 2 buffers in
    # run S12, where its log's RSZ-0055 lines gave 43).
    set buffers 0
    foreach name $slew_repair_nets {
      rsz::repair_net_cmd [sta::find_net $name] [sta::distance_ui_sta $eco_slew_wire_length] \
        $eco_slew_margin 10
      incr buffers [rsz::repair_design_buffer_count]
    }
    puts "eco: $buffers buffers in [llength $slew_repair_nets] nets over $eco_slew_threshold% of the slew limit"
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports test_mode]
  }
  set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
  set hold_miss  [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}]
  # Removing a buffer while the global route is incremental stopped the
  # top's run S12 in its first setup move (GRT-0703: no segment connects to
  # the pin position), so repair keeps the buffers that stand.
  if {$setup_miss || $hold_miss} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $eco_hold_margin \
      -max_buffer_percent 10 -skip_buffer_removal -verbose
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
  foreach net $touched_nets {
    dict set nets [$net getName] $net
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

  # The route runs in sessions of its own, from the database as it stands
  # here. The router may stop with no access point at the pin of a net that
  # kept its wires (DRT-1231): on the top of run S5 at a scan enable of a
  # flop 100 um from any change. Run again in the same session after that
  # net's wires were destroyed, it stopped at another scan enable, with the
  # layout's violations in the thousands (run S7). Each new session
  # therefore starts from this database, with the wires of every net that
  # stopped an earlier one destroyed as well, up to eco_route_attempts
  # times. On a trial with slew repair, destroying the wires of all 252 nets
  # on the scan enables of SDFHx1 cells at once gave 7,705 violations after
  # the first pass; one net at a time, the third session routed clean, in
  # six passes (run S7). A session that ends with violations runs again
  # with the nets at its markers destroyed too; one that stops otherwise,
  # or the last, leaves the swaps saved above standing.
  write_db $build_dir/eco_route_input.odb
  set file [open $build_dir/reports/eco_swaps.txt w]
  foreach swap $swapped {
    lassign $swap inst original master
    puts $file [list [$inst getName] $master]
  }
  close $file
  # Supply via stacks at the route's own markers go in the first session
  set routed [route_in_sessions eco eco [supply_stack_entries $build_dir/reports/route_drc.rpt]]
  if {!$routed} {
    puts "eco: routed repair discarded, the swaps saved above stand"
  } elseif {$eco_routed_hold_margin ne ""} {
    foreach phase {extract swap} {
      set log $build_dir/logs/eco_hold_$phase.log
      exec bash -c "set -o pipefail; ECO_HOLD_PHASE=$phase ECO_HOLD_MARGIN=$eco_routed_hold_margin \
        ECO_HOLD_BLOCK_MARGIN=$eco_routed_block_hold_margin ECO_SETUP_MARGIN=$eco_routed_setup_margin \
        [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
        $root/flow/lib/eco_hold.tcl 2>&1 | tee $log" >@ stdout
      set file [open $log]
      set text [read $file]
      close $file
      if {![regexp {eco_hold: done} $text]} {
        error "eco: hold round, phase $phase, did not finish (logs/eco_hold_$phase.log)"
      }
    }
    file delete $build_dir/eco_routed.spef
  }
  file delete $build_dir/eco_route_input.odb
}
