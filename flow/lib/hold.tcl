# =============================================================================
# hold.tcl : routed hold repair with delay cells
# =============================================================================

# The ECO's hold round only swaps threshold flavours, so a path with no
# cell between its flops keeps its miss: at the top of run S18, a scan hop
# between two switch flops read -4.6 ps at FF after the ECO's repair had
# split and routed its capture leaf again. This stage starts from the ECO's
# database, extracts it, and puts a delay cell ahead of every endpoint that
# is still under the level's routed hold margin (eco_hold.tcl, phase
# delay). The cells are routed in the ECO's own routing sessions, and the
# result is extracted and timed again, for up to hold_rounds rounds. A last
# round of threshold voltage swaps for setup and hold (eco_hold.tcl, phase
# swap) follows on the wires as they then stand. A level without a routed
# hold margin passes the ECO's database on as it is.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/markers.tcl
source [file dirname [info script]]/route_sessions.tcl

set eco_routed_hold_margin ""
set eco_routed_block_hold_margin ""
set eco_routed_setup_margin $setup_margin
if {[file exists $root/flow/$level/eco.tcl]} {
  source $root/flow/$level/eco.tcl
}

# BUFx2 in RVT, the slowest buffer that repair may use, adds about 10 ps at
# FF and 20 ps at SS.
set hold_delay_cell BUFx2_ASAP7_75t_R
set hold_rounds 3

proc hold_session {phase} {
  set log $::build_dir/logs/hold_${phase}_$::round.log
  exec bash -c "set -o pipefail; ECO_HOLD_STAGE=hold_work ECO_HOLD_PHASE=$phase \
    ECO_HOLD_MARGIN=$::eco_routed_hold_margin ECO_HOLD_BLOCK_MARGIN=$::eco_routed_block_hold_margin \
    ECO_SETUP_MARGIN=$::eco_routed_setup_margin ECO_HOLD_DELAY_CELL=$::hold_delay_cell \
    [info nameofexecutable] -no_init -no_splash -exit -threads $::threads \
    $::root/flow/lib/eco_hold.tcl 2>&1 | tee $log" >@ stdout
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {eco_hold: done} $text]} {
    error "hold: phase $phase of round $::round did not finish (logs/hold_${phase}_$::round.log)"
  }
  return $text
}

file copy -force $build_dir/eco.odb $build_dir/hold_work.odb
set round 0
if {$eco_routed_hold_margin eq ""} {
  puts "hold: no routed hold margin at this level, the ECO's database stands"
} else {
  # Buffers over the slew limit near their driver go to their loads first
  # (slew_move.tcl). Only the levels that repair hold on routed wires run
  # this, since a level whose ECO database stands is passed on unchanged.
  hold_session extract
  set log $build_dir/logs/hold_slew_move.log
  exec bash -c "set -o pipefail; \
    [info nameofexecutable] -no_init -no_splash -exit -threads $threads \
    $root/flow/lib/slew_move.tcl 2>&1 | tee $log" >@ stdout
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {slew_move: (\d+) buffers moved} $text -> moved]} {
    error "hold: the slew move did not finish (logs/hold_slew_move.log)"
  }
  if {$moved && ![route_in_sessions hold hold_work]} {
    error "hold: the moved buffers did not route clean"
  }

  for {set round 1} {$round <= $hold_rounds} {incr round} {
    hold_session extract
    set text [hold_session delay]
    if {![regexp {eco_hold: (\d+) delay cells} $text -> cells]} {
      error "hold: no count of delay cells in round $round"
    }
    puts "hold: round $round, $cells delay cells"
    if {!$cells} {
      break
    }
    if {![route_in_sessions hold hold_work]} {
      error "hold: the delay cells of round $round did not route clean"
    }
  }
  if {$round > $hold_rounds} {
    puts "hold: endpoints still under the margin after $hold_rounds rounds"
  }
  # The ECO's round of swaps once more, on the wires as they now stand: the
  # moved buffers and the delay cells change setup and hold on their nets,
  # and a swap needs no routing.
  set round swap
  hold_session extract
  set text [hold_session swap]
  if {![regexp {eco_hold: (\d+) threshold voltage swaps\n} $text -> swaps]} {
    error "hold: no count of threshold voltage swaps in the last round"
  }
  puts "hold: last round, $swaps threshold voltage swaps"
  file delete $build_dir/hold_work_routed.spef $build_dir/hold_route_input.odb
}
file rename -force $build_dir/hold_work.odb $build_dir/hold.odb
puts [format "stage hold finished in %d s" [expr {[clock seconds] - $stage_start}]]
