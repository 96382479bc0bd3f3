# =============================================================================
# clock.tcl : core_clk trunk, column taps, reg_clk tree
# =============================================================================

set block [ord::get_db_block]

set_wire_rc -clock -layer $clock_layer

# -----------------------------------------------------------------------------
# Repair buffers off the clock nets
# -----------------------------------------------------------------------------

# Electrical repair after placement buffers the long clock nets as if they
# were data. Those buffers would sit ahead of the trunk, so they are removed.
set repair_buffers {}
foreach port {core_clk reg_clk} {
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend repair_buffers [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}

# -----------------------------------------------------------------------------
# Clock gates at their registers
# -----------------------------------------------------------------------------

# The placer leaves a gate near the logic of its enable, and may spread the
# registers of one gate far apart: the link register of column 0 had flops at
# x = 73 um and at 300 um, and its branch, built from the gate in the east,
# came out 140 to 280 ps late at the far flops. A gate whose registers span
# more than gate_span um is cloned, the registers split into two groups by
# location, until every group is compact, and each gate moves to the centre
# of its group. The clones share the enable, scan enable and clock input.
set gate_span 40.0
set dbu [$block getDbUnitsPerMicron]

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate && [$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Width and height of the box around the registers, in database units
proc extent_of {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Two groups by location, split along the wider side and refined by a few
# rounds of nearest centre.
proc split_sinks {sinks} {
  lassign [extent_of $sinks] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set groups [list {} {}]
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lset groups 0 [concat [lindex $groups 0] [list [lindex $item 1]]]
  }
  foreach item [lrange $keyed $half end] {
    lset groups 1 [concat [lindex $groups 1] [list [lindex $item 1]]]
  }
  for {set round 0} {$round < 4} {incr round} {
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
      break
    }
    set centres [list [centre_of [lindex $groups 0]] [centre_of [lindex $groups 1]]]
    set next [list {} {}]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set best 0
      set best_distance ""
      foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset next $best [concat [lindex $next $best] [list $iterm]]
    }
    set groups $next
  }
  return $groups
}

proc span_of {sinks} {
  lassign [extent_of $sinks] width height
  return [expr {max($width, $height) / double($::dbu)}]
}

set clones 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set gate [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  if {[llength $sinks] > 1 && [span_of $sinks] > $gate_span} {
    lassign [split_sinks $sinks] keep move
    if {[llength $keep] && [llength $move]} {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$clones]
      incr clones
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$clone getName]_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $move {
        $iterm disconnect
        $iterm connect $net
      }
      $clone setPlacementStatus PLACED
      lappend pending $gate $clone
      continue
    }
  }
  lassign [centre_of $sinks] x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
}
puts "clock: $clones clock gates cloned for registers more than $gate_span um apart"

# -----------------------------------------------------------------------------
# Columns and spine from the placed lanes
# -----------------------------------------------------------------------------

# Column c holds lanes c (north) and c+4 (south), so the lanes of one column
# share their x range.
set columns {}
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $blocks} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
set column_x {}
foreach x0 [lsort -integer [dict keys $columns]] {
  lappend column_x [expr {($x0 + [dict get $columns $x0]) / 2}]
}
if {[llength $column_x] != 4} {
  error "clock: expected four lane columns, found [llength $column_x]"
}
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# An H of three levels: root at the spine centre above the clock pin, one
# branch buffer between each pair of columns, and two taps at every column
# centre. Every leg of a level is equally long, so the taps are balanced by
# construction. One tap of a column drives its two lane pins straight, the
# other the tree of the spine registers around it, since the lanes bring
# their own tree.
#
# The legs from the pin to the root and from the root to each branch are
# about 150 um long. Left unbuffered, the tree builder's wire repair put a
# buffer of its own choosing on each of them, a BUFx6f a third of the way
# to the west branch and a BUFx16f at the root for the east one, and the
# east lanes' pins came 60 ps after the west ones (run S2). Each of those
# legs therefore gets a repeater at its midpoint, placed symmetrically.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set width  [$::trunk_master getWidth]
  set height [$::trunk_master getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]

set root_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry [trunk_buffer clock_entry $pin_x [expr {$spine_y / 2}] $clock_net]
set trunk_root [trunk_buffer clock_root $root_x $spine_y $entry]

set lane_taps  {}
set spine_taps {}
foreach {side first second} {west 0 1 east 2 3} {
  set branch_x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}]
  set middle   [trunk_buffer clock_middle_$side [expr {($root_x + $branch_x) / 2}] $spine_y $trunk_root]
  set branch   [trunk_buffer clock_branch_$side $branch_x $spine_y $middle]
  foreach column [list $first $second] {
    set x [lindex $column_x $column]
    lappend lane_taps  [trunk_buffer clock_lanes_$column $x $spine_y $branch]
    lappend spine_taps [trunk_buffer clock_spine_$column $x $spine_y $branch]
  }
}

# Each sink moves to a tap of the column it stands in. Channel edges lie
# halfway between the column centres.
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set column 0
  for {set index 1} {$index < 4} {incr index} {
    if {$x > ([lindex $column_x [expr {$index - 1}]] + [lindex $column_x $index]) / 2} {
      set column $index
    }
  }
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] getName] in $blocks} {
    $iterm connect [lindex $lane_taps $column]
  } else {
    $iterm connect [lindex $spine_taps $column]
  }
}

# -----------------------------------------------------------------------------
# Trees below the taps
# -----------------------------------------------------------------------------

# Every spine tap gets a tree of its own. Nets behind clock gates are built
# only when listed, and the reg_clk domain has no trunk.
set tree_nets $spine_taps
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm reg_clk] getNet]

set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
# The root of every gated tree would take double spacing, and the switch's
# hundreds of small gated trees then overflowed global routing in the spine
# (run C6). No tree here is long enough to need it.
clock_tree_synthesis -clk_nets [join $tree_names] -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# The trunk stays as built: a buffer that wire repair put on one of its
# legs would unbalance it. Each trunk buffer's input is traced back to the
# trunk buffer or port that drives it, and any other buffer on the way goes.
proc trunk_inst {inst} {
  return [regexp {^clock_(entry|root|middle_[a-z]+|branch_[a-z]+|lanes_[0-9]|spine_[0-9])$} \
    [$inst getName]]
}
set foreign {}
foreach inst [$block getInsts] {
  if {![trunk_inst $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set upstream [$driver getInst]
    if {[trunk_inst $upstream] || ![string match BUF* [[$upstream getMaster] getName]]} {
      break
    }
    lappend foreign [$upstream getName]
    set net [[$upstream findITerm A] getNet]
  }
}
set foreign [lsort -unique $foreign]
if {[llength $foreign]} {
  remove_buffers {*}$foreign
}
puts "clock: [llength $foreign] repair buffers taken off the trunk"

# -----------------------------------------------------------------------------
# Balance against the lanes
# -----------------------------------------------------------------------------

# The trees below the spine taps come out early against the lanes' flops,
# and their gated branches late against the ungated ones, since the tree
# builder balances neither. Delay buffers are added in three passes: ahead of
# each spine tap for the column's latest register, ahead of each clock gate
# or ungated leaf driver for its branch's median, and ahead of each leaf
# driver for what is left.
#
# The latencies come from a global route of the whole design. Balanced on
# placement estimates, the registers spread from 504 to 534 ps at SS after
# the tree, from 526 to 633 ps on the next stage's global route and from 484
# to 592 ps routed, and the spread cost the spine paths up to 87 ps of
# setup (run S2). The route stays open in incremental mode, so that each
# pass routes its new buffers, and the repair that follows in the stage
# reads the same wires (cts_parasitics).
set_propagated_clock [all_clocks]
set slow [lindex $corners 0]

set_route_adjustments
global_route {*}$congestion_options
set cts_parasitics global_routing

# The lanes' flops stand between the view's minimum and maximum clock tree
# paths after their pin (165 and 255 ps in the early view of run S12). The
# top's registers are balanced to the middle of that window. Balanced to its
# end, as up to run S12, the top's registers came out 506 to 589 ps at SS,
# the ECO then delayed every lane's pin by about 50 ps to centre the lanes'
# window on the top's, and the lanes' latest flops read 613.6 ps in flat
# timing, over the insertion limit of 600 ps.
set file [open [lsearch -inline $libs($slow) *sxi_lane_$slow.lib]]
set text [read $file]
close $file
foreach bound {min max} {
  set pattern [string map [list BOUND $bound] \
    {BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $text -> lane_tree_$bound]} {
    error "clock: no $bound clock tree path in the lane's view"
  }
}
set lane_tree [expr {($lane_tree_min + $lane_tree_max) / 2.0}]
puts [format "clock: lanes' flops %.1f to %.1f ps after their pin, balanced to %.1f ps" \
  $lane_tree_min $lane_tree_max $lane_tree]

set delay_master [[ord::get_db] findMaster $delay_buffer]
set delay_count 0

proc add_delay {iterm count} {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $::block $::delay_master clock_delay_$::delay_count]
    # A net and an instance of one name make the netlist unreadable (run S1).
    set net [odb::dbNet_create $::block clock_delay_${::delay_count}_net]
    incr ::delay_count
    $net setSigType CLOCK
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
  }
}

proc latency {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times core_clk $::slow]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Clock input of the first clock gate above a net, else of its driver
proc branch_input {net} {
  set leaf [[$net getFirstOutput] getInst]
  set inst $leaf
  while {[string match BUF* [[$inst getMaster] getName]] && ![string match clock_spine_* [$inst getName]]} {
    set inst [[[$inst findITerm A] getNet] getFirstOutput]
    if {$inst eq "NULL"} {
      break
    }
    set inst [$inst getInst]
  }
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
}

foreach pass {column branch leaf} {
  estimate_parasitics -global_routing
  global_route -start_incremental

  # Register latencies by the input that the pass delays
  set groups [dict create]
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set latency [sta::time_sta_ui [dict get $times $slow]]
    switch $pass {
      column {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set column 0
        for {set index 1} {$index < 4} {incr index} {
          if {$x > ([lindex $column_x [expr {$index - 1}]] + [lindex $column_x $index]) / 2} {
            set column $index
          }
        }
        set input [[[lindex $spine_taps $column] getFirstOutput] getInst]
        set input [$input findITerm A]
      }
      branch {
        set input [branch_input $net]
      }
      leaf {
        set leaf [[$net getFirstOutput] getInst]
        set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      }
    }
    dict lappend groups $input $latency
  }

  # The lanes' flops set the target
  set targets {}
  foreach net $lane_taps {
    lappend targets [expr {[latency [$net getFirstOutput]] + $lane_tree}]
  }
  set target [median $targets]

  set added 0
  dict for {input values} $groups {
    set reference [expr {$pass eq "column" ? [tcl::mathfunc::max {*}$values] : [median $values]}]
    set count [expr {round(($target - $reference) / $delay_step)}]
    if {$count > 0} {
      add_delay $input $count
      incr added $count
    }
  }
  global_route -end_incremental {*}$congestion_options
  puts [format "clock: %d delay buffers ahead of each %s, lanes at %.1f ps" $added $pass $target]
}

# Open for the scan restitch and legalization in cts.tcl
global_route -start_incremental
