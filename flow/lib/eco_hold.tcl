# =============================================================================
# eco_hold.tcl : hold round on the ECO's routed and extracted result
# =============================================================================

# Started by eco.tcl, in two sessions of its own, once a routed repair has
# been saved as the eco stage. The ECO's own swaps are timed on the route
# stage's parasitics, before the routed repair: on the top of run S15 the
# repair's split clock leaves then moved a capture clock, and sign-off found
# hold at -1.1 ps at FF on a path that the ECO had left at +5.0 ps.
#
# ECO_HOLD_STAGE names the database (eco by default, hold_work in the hold
# stage, hold.tcl). ECO_HOLD_PHASE=extract extracts its wires into
# STAGE_routed.spef. Extraction drops the router's patches from the open
# database, so that session writes no database.
#
# ECO_HOLD_PHASE=swap opens the saved stage again with those parasitics. It
# first makes every data cell of each path whose setup slack is under
# ECO_SETUP_MARGIN (ps, the level's eco_routed_setup_margin, else its
# setup_margin) one threshold flavour faster, for up to four rounds, since
# the ECO's own setup swaps are timed before its routed repair: on the top
# of run S21 that repair read -65.0 ps at SS once routed. It then slows, on
# each path whose hold slack is under ECO_HOLD_MARGIN (ps, the level's
# eco_routed_hold_margin; ECO_HOLD_BLOCK_MARGIN, its
# eco_routed_block_hold_margin, for paths that end at a hardened block),
# the data cell with the most setup slack by one threshold flavour, as long
# as that slack exceeds eco_hold_setup_floor. A swap keeps every pin and
# wire in place, so the extracted parasitics stay those of the layout. The
# stage is saved again only if a cell changed.
#
# ECO_HOLD_PHASE=delay, in the hold stage, puts a delay cell
# (ECO_HOLD_DELAY_CELL) ahead of each endpoint still under the margin and
# leaves the result for routing in hold_route_input.odb. Every phase prints
# "eco_hold: done" at its end.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/vt_swap.tcl

# Hold delay cells
# A path under its margin whose data has no cell to slow (a scan hop from
# one flop's output straight to the next flop's scan input, as at the top
# of run S18) gets a delay cell ahead of its endpoint, placed beside the
# endpoint's cell, as long as the endpoint's setup slack exceeds
# setup_floor. Only the new cell moves in legalization. The nets on both
# sides of it lose their wires and get global routes for the router.
proc insert_hold_delays {margin block_margin master setup_floor} {
  set block [ord::get_db_block]
  set limit [expr {$block_margin eq "" ? $margin : max($margin, $block_margin)}]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr {$limit - 1e-3}] -sort_by_slack] {
    set bound [expr {$block_margin ne "" && [ends_at_block $path_end] ? $block_margin : $margin}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $bound} {
      dict set ends [get_full_name [$path_end pin]] [list [$path_end pin] $slack]
    }
  }

  # Ports are left to the chip's budgets.
  set loads {}
  foreach name [lsort [dict keys $ends]] {
    lassign [dict get $ends $name] pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      puts [format "eco_hold: %s hold %.1f ps, a port, no delay cell" $name $slack]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup <= $setup_floor} {
      puts [format "eco_hold: %s hold %.1f ps, setup %.1f ps, no room for a delay cell" $name $slack $setup]
      continue
    }
    lappend loads [list $name $pin $iterm $slack]
  }
  if {![llength $loads]} {
    return 0
  }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  set nets {}
  set count 0
  set inserted 0
  # The cells are made in the database: insert_buffer legalizes each new
  # cell at once and stopped there with a floating point exception
  # (dpl::Opendp::pointOffMacro) in a session that had not placed before.
  set cell [[ord::get_db] findMaster $master]
  foreach load $loads {
    lassign $load name pin iterm slack
    set input [$iterm getNet]
    while {[$block findInst hold_delay_$count] ne "NULL"} {
      incr count
    }
    set buffer [odb::dbInst_create $block $cell hold_delay_$count]
    set output [odb::dbNet_create $block hold_delay_${count}_net]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lappend nets [$input getName] [$output getName]
    incr inserted
    puts [format "eco_hold: %s hold %.1f ps, %s ahead of it" $name $slack $master]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  foreach name [lsort -unique $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  foreach load $loads {
    lassign $load name pin
    puts [format "eco_hold: %s now hold %.1f ps, setup %.1f ps" $name \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  return $inserted
}

set phase  $::env(ECO_HOLD_PHASE)
set stage  [expr {[info exists ::env(ECO_HOLD_STAGE)] ? $::env(ECO_HOLD_STAGE) : "eco"}]
set margin $::env(ECO_HOLD_MARGIN)
set block_margin [expr {[info exists ::env(ECO_HOLD_BLOCK_MARGIN)] ? $::env(ECO_HOLD_BLOCK_MARGIN) : ""}]
set hold_delay_cell [expr {[info exists ::env(ECO_HOLD_DELAY_CELL)] ? $::env(ECO_HOLD_DELAY_CELL) : ""}]
set setup_target [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
set spef $build_dir/${stage}_routed.spef
set corners $repair_corners
set clock_tree_built 1
open_stage $stage

switch -- $phase {
  extract {
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  swap {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    # Port budgets from the extracted tree (eco.tcl)
    read_constraints
    set_propagated_clock [all_clocks]
    report_timing_summary ${stage}_routed
    # Setup first, in the functional mode, so that the hold round can still
    # slow what the setup round left with room
    set swaps [swap_for_setup $setup_target 4]
    puts "eco_hold: $swaps threshold voltage swaps for setup"
    # Scan shift paths as in the ECO's first round (eco.tcl)
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}$core -min -10 [get_ports scan_en]
    set hold_swaps [swap_for_hold $margin $eco_hold_setup_floor 6 $block_margin]
    puts "eco_hold: $hold_swaps threshold voltage swaps for hold"
    incr swaps $hold_swaps
    puts "eco_hold: $swaps threshold voltage swaps"
    set_case_analysis 0 [get_ports scan_en]
    report_timing_summary eco_hold
    if {$swaps} {
      save_stage $stage
    }
  }
  delay {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    # Port budgets from the extracted tree (eco.tcl)
    read_constraints
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}$core -min -10 [get_ports scan_en]
    report_timing_summary ${stage}_routed
    set cells [insert_hold_delays $margin $block_margin $hold_delay_cell $eco_hold_setup_floor]
    puts "eco_hold: $cells delay cells"
    if {$cells} {
      write_db $build_dir/hold_route_input.odb
      close [open $build_dir/reports/hold_swaps.txt w]
    }
  }
  default {
    error "eco_hold: unknown phase $phase"
  }
}
puts "eco_hold: done"
