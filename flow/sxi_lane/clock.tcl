# =============================================================================
# clock.tcl : lane tree from the core_clk pin
# =============================================================================

set block [ord::get_db_block]

# The platform estimates clock wires at about 51 ohm/um, where the M5 trunk
# has 19, and the tree would come out too long.
set_wire_rc -clock -layer $clock_layer

# -----------------------------------------------------------------------------
# Memory clock pins off the tree
# -----------------------------------------------------------------------------

# Built with the memories on it, the tree puts them on a macro branch of their
# own that arrives well before the registers. They are taken off and hung on
# the register tree once it stands.
set memory_clocks {}
foreach pin [get_pins -of_objects [get_cells -filter is_memory] -filter is_register_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend memory_clocks $iterm
  $iterm disconnect
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# -----------------------------------------------------------------------------
# Memory clock pins on the register tree
# -----------------------------------------------------------------------------

# Buffers of the tree above any clock gate
set tree_buffers {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
        continue
      }
      lappend tree_buffers $inst
      lappend next [$output getNet]
    }
  }
  set frontier $next
}

# Latency at the slow corner, as the tree stands
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow [lindex $corners 0]

proc latency {inst} {
  set vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times core_clk $::slow]]
}

set total 0.0
set count 0
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set total [expr {$total + [sta::time_sta_ui [dict get $times $slow]]}]
  incr count
}
set register_latency [expr {$total / $count}]

# Each memory gets a buffer of its own, placed beside a tree buffer and fed
# from the same net, that drives the wire to the memory's clock pin. The tree
# buffer is chosen for a latency close to the registers' mean, because both
# the address and the read data paths of the memories are critical. The wire
# is counted at 1 ps/um, as the first trees showed.
set clock_master [[ord::get_db] findMaster $clock_buffer]
set dbu [$block getDbUnitsPerMicron]
foreach iterm $memory_clocks {
  set memory [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach inst $tree_buffers {
    lassign [$inst getLocation] tree_x tree_y
    set distance [expr {(abs($tree_x - $x) + abs($tree_y - $y)) / double($dbu)}]
    set tree_latency [latency $inst]
    set cost [expr {abs($tree_latency + $distance - $register_latency)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_distance $distance
      set best_latency $tree_latency
    }
  }

  set buffer [odb::dbInst_create $block $clock_master [$memory getName]_clock]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  # The net takes a name of its own: a net and an instance of one name make
  # the written netlist unreadable (run S1).
  set net [odb::dbNet_create $block [$memory getName]_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  puts [format "clock: %s beside %s, %.1f um away, %.1f ps against the registers' %.1f ps" \
    [$memory getName] [$best getName] $best_distance $best_latency $register_latency]
}
