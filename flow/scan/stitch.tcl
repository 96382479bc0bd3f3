# =============================================================================
# stitch.tcl : scan chains by location, one clock each
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chain plan
# -----------------------------------------------------------------------------

# Clock port and the scan port bits of its chains. The top's bits 0 to 15
# pass straight through to the lanes and are not stitched here.
set chain_plan [dict get {
  sxi_lane {core_clk {0 1}}
  sxi_top  {core_clk {16 17 18} reg_clk {19}}
} $::level]

set band_height [expr {10.0 * [$block getDbUnitsPerMicron]}]

# -----------------------------------------------------------------------------
# Clock domain of every scan flop
# -----------------------------------------------------------------------------

# Walks back from a clock pin through clock gates, buffers and inverters to
# the clock port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_plan $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_of $clock $inst
}

# -----------------------------------------------------------------------------
# Synchronizer first stages
# -----------------------------------------------------------------------------

# A flop whose D cone reaches a flop of another clock within a few gates is
# the first stage of a synchronizer. A chain must not end on one, because the
# scan output would then carry a metastable value into the tester.
proc fed_from_other_clock {flop clock domain_of} {
  set frontier [list [$flop findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach input $frontier {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        set name [$source getName]
        if {[dict exists $domain_of $name]} {
          if {[dict get $domain_of $name] ne $clock} {
            return 1
          }
          continue
        }
        if {[[$source getMaster] isBlock]} {
          continue
        }
        foreach pin [$source getITerms] {
          if {[$pin isInputSignal]} {
            lappend next $pin
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set domain_of [dict create]
dict for {clock flops} $flops_of {
  foreach flop $flops {
    dict set domain_of [$flop getName] $clock
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over horizontal bands, upwards or downwards.
proc snake {flops band_height upwards} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set band [expr {int($y / $band_height)}]
    if {!$upwards} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Each clock's flops are cut into vertical stripes of equal count, one per
# chain. A chain climbs the west half of its stripe and comes down the east
# half, so that both of its ends lie near the scan pins on the south edge.
set chains {}
dict for {clock bits} $chain_plan {
  if {![dict exists $flops_of $clock]} {
    error "scan: no flops on $clock"
  }
  set by_x {}
  foreach flop [dict get $flops_of $clock] {
    lappend by_x [list [lindex [centre $flop] 0] [$flop getName] $flop]
  }
  set by_x [lsort -real -index 0 [lsort -index 1 $by_x]]
  set count [llength $by_x]
  set stripes [llength $bits]

  for {set index 0} {$index < $stripes} {incr index} {
    set first [expr {$index * $count / $stripes}]
    set last  [expr {($index + 1) * $count / $stripes - 1}]
    set stripe {}
    foreach item [lrange $by_x $first $last] {
      lappend stripe [lindex $item 2]
    }
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [snake [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
      [snake [lrange $stripe $half end] $band_height 0]]

    # Move the last ordinary flop to the tail if a synchronizer ended up there
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![fed_from_other_clock [lindex $order $tail] $clock $domain_of]} {
        break
      }
    }
    if {$tail < 0} {
      error "scan: chain [lindex $bits $index] holds only synchronizer stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    lappend chains [list [lindex $bits $index] $clock $order]
  }
}

# -----------------------------------------------------------------------------
# Connect
# -----------------------------------------------------------------------------

# The RTL ties every scan output low. Its tie cell goes once nothing else
# uses it.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

source [file dirname [info script]]/nets.tcl

set port_buffer_master [[ord::get_db] findMaster [lindex $::buffer_cell 0]]

# A point in the core next to a port's pin, for the cell that drives it
proc location_near {bterm} {
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::port_buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::port_buffer_master getHeight])}]
  return [list $x $y]
}

foreach chain $chains {
  lassign $chain bit clock order
  # scan_in reaches the first flop through a port buffer too.
  set in [$block findBTerm "scan_in\[$bit\]"]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_scan_in_$bit]
  set previous [odb::dbNet_create $block port_net_scan_in_$bit]
  [$buffer findITerm A] connect [port_net $block "scan_in\[$bit\]"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[location_near $in]
  $buffer setPlacementStatus PLACED
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $flop]
  }

  # The chain's last flop drives scan_out through a port buffer of its own,
  # as every other port has one; placement legalizes both buffers beside
  # their pins. Without them, the lane's scan_out[0] and the top's
  # scan_in[19] met a flop directly (run S2).
  set out [$block findBTerm "scan_out\[$bit\]"]
  set tied [$out getNet]
  $out disconnect
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_scan_out_$bit]
  set side [odb::dbNet_create $block port_net_scan_out_$bit]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $side
  $out connect $side
  $buffer setLocation {*}[location_near $out]
  $buffer setPlacementStatus PLACED
  if {$tied ne "NULL"} {
    drop_if_unused $tied
  }
}

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

set file [open $::build_dir/scan_chains.txt w]
puts $file "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain bit clock order
  puts $file "chain $bit $clock scan_in\[$bit\] scan_out\[$bit\] [llength $order]"
  foreach flop $order {
    puts $file "  [$flop getName]"
  }
}

# Lane chains pass through the top, scan_in[2L+k] to u_laneL/scan_in[k],
# possibly behind port buffers.
proc port_behind {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$other eq $iterm || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [$inst findITerm [expr {[$other isOutputSignal] ? "A" : "Y"}]]
      break
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_(in|out)\[\d+\]$} $pin]} {
      puts $file "through [port_behind $iterm] [$lane getName]/$pin"
    }
  }
}
close $file

foreach chain $chains {
  lassign $chain bit clock order
  puts "scan: chain $bit on $clock, [llength $order] flops"
}
