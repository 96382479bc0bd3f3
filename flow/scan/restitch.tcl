# =============================================================================
# restitch.tcl : scan chains reordered by clock leaf once the tree stands
# =============================================================================

# Stitched by location before the tree, neighbours in a chain often hang on
# different leaf buffers, and every link from QN to SI whose capture flop is
# clocked later than its launch flop needs hold buffers (about 4,500 in the
# lane). Once the tree is built, each chain keeps its flops and its two ends,
# and its flops are regrouped so that flops on one leaf net follow each other.
# Groups keep the order of their mean place in the first chain, in windows of
# a few groups; within a window they run from the latest clock to the
# earliest, so that a link between groups launches after its capture flop is
# clocked. Only the links between windows can still need hold buffers.
#
# Reads the chain list that stitch.tcl wrote and writes scan_chains_cts.txt
# in the same form, which the checks read for the clock tree stage and later.

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set chain_file [open $::build_dir/scan_chains.txt]
set stitched {}
set through {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> bit clock in out length]} {
    lappend stitched [list $bit $clock $in $out $length {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set chain [lindex $stitched end]
    lset stitched end 5 [concat [lindex $chain 5] [list $name]]
  } elseif {[regexp {^through } $line]} {
    lappend through $line
  }
}
close $chain_file

proc flop_named {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "restitch: no flop $name in the database"
  }
  return $inst
}

# -----------------------------------------------------------------------------
# Clock latency of every register at the fast corner
# -----------------------------------------------------------------------------

# Groups per window. Eight leaf nets of about seven flops each span some
# 10 um, so a link stays short.
set window 8

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set hold_corner [lindex $corners end]
set latency_of [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    if {[dict exists $times $hold_corner]} {
      dict set latency_of [[sta::sta_to_db_pin $pin] getInst] [dict get $times $hold_corner]
    }
  }
}

proc latency_of {flop} {
  if {![dict exists $::latency_of $flop]} {
    error "restitch: no clock arrival at [$flop getName]"
  }
  return [dict get $::latency_of $flop]
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------

set chains {}
set moved 0
foreach chain $stitched {
  lassign $chain bit clock in out length names
  if {[llength $names] != $length} {
    error "restitch: chain $bit lists [llength $names] flops for $length"
  }
  set flops {}
  foreach name $names {
    lappend flops [flop_named $block $name]
  }

  # Ends stay: the head is fed from the scan_in port and the tail, which is
  # never a synchronizer's first stage, drives scan_out.
  set head [lindex $flops 0]
  set tail [lindex $flops end]

  set rank_sum [dict create]
  set members  [dict create]
  set rank 0
  foreach flop [lrange $flops 1 end-1] {
    incr rank
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict incr rank_sum $leaf $rank
    dict lappend members $leaf $flop
  }
  set groups {}
  dict for {leaf list} $members {
    set total 0.0
    foreach flop $list {
      set total [expr {$total + [latency_of $flop]}]
    }
    lappend groups [list [expr {double([dict get $rank_sum $leaf]) / [llength $list]}] \
      [expr {$total / [llength $list]}] $list]
  }
  set groups [lsort -real -index 0 $groups]
  set order [list $head]
  for {set first 0} {$first < [llength $groups]} {incr first $window} {
    set slice [lrange $groups $first [expr {$first + $window - 1}]]
    foreach group [lsort -real -decreasing -index 1 $slice] {
      lappend order {*}[lindex $group 2]
    }
  }
  lappend order $tail

  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex $order $index] ne [lindex $flops $index]} {
      incr moved
    }
  }
  lappend chains [list $bit $clock $in $out $order]
  puts [format "restitch: chain %s, %d flops on %d leaf nets" $bit [llength $order] \
    [expr {[dict size $members] + 2}]]
}

# -----------------------------------------------------------------------------
# Connect
# -----------------------------------------------------------------------------

source [file dirname [info script]]/nets.tcl

set freed {}
foreach chain $chains {
  lassign $chain bit clock in out order
  for {set index 1} {$index < [llength $order]} {incr index} {
    set si [[lindex $order $index] findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect [output_net $block [lindex $order [expr {$index - 1}]]]
    if {$old ne "NULL"} {
      lappend freed [$old getName]
    }
  }
}
set removed_before [llength [$block getInsts]]
foreach name [lsort -unique $freed] {
  # A net may already be gone with a buffer removed before it.
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    drop_if_unused $net
  }
}
puts [format "restitch: %d flops moved, %d link buffers removed" $moved \
  [expr {$removed_before - [llength [$block getInsts]]}]]

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

set file [open $::build_dir/scan_chains_cts.txt w]
puts $file "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
puts $file "# reordered by clock leaf after the clock tree"
foreach chain $chains {
  lassign $chain bit clock in out order
  puts $file "chain $bit $clock $in $out [llength $order]"
  foreach flop $order {
    puts $file "  [$flop getName]"
  }
}
foreach line $through {
  puts $file $line
}
close $file
