# =============================================================================
# route_sessions.tcl : detailed route of an ECO in sessions of its own
# =============================================================================

# The route runs in sessions of its own (eco_route.tcl), from the database
# that the caller left in STAGE_route_input.odb, and saves OUTPUT. The
# router may stop with no access point at the pin of a net that kept its
# wires (DRT-1231): on the top of run S5 at a scan enable of a flop 100 um
# from any change. Run again in the same session after that net's wires
# were destroyed, it stopped at another scan enable, with the layout's
# violations in the thousands (run S7). Each new session therefore starts
# from the input database, with the wires of every net that stopped an
# earlier one destroyed as well, up to five times. On a trial with slew
# repair, destroying the wires of all 252 nets on the scan enables of
# SDFHx1 cells at once gave 7,705 violations after the first pass; one net
# at a time, the third session routed clean, in six passes (run S7). A
# session that ends with violations runs again with the nets at its markers
# destroyed too, except the supplies, whose grid stands as built. Returns 1
# once a session routes clean, else 0.
#
# The sessions resolve the names in STAGE_blocked_nets.txt ("pin NAME",
# "net NAME", "area X1 Y1 X2 Y2", a marker's box in um, or "stacks X1 Y1 X2
# Y2", a box whose supply via stacks go) on their own database, which may
# hold cells that the caller's does not.

# Marker boxes of a router report, each as {x1 y1 x2 y2} in um
proc marker_boxes {path} {
  set boxes {}
  if {![file exists $path]} {
    return $boxes
  }
  set file [open $path]
  set number {(-?[0-9.]+)}
  foreach line [split [read $file] "\n"] {
    if {[regexp "bbox = \\($number, $number\\) - \\($number, $number\\)" $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  return $boxes
}

# Supply via stacks near the markers that a supply net stands in. The top's
# route of run S21 kept a spacing fault between VSS and a signal on M3 where
# the M5 pair at x = 413.1 um drops its stacks to the rails through a
# cluster of about 50 switch clock gates and their BUFx12 drivers, and each
# ECO session that routed the nets there again ended with a fault at one of
# the next stacks of that pair or of the pair 5.4 um east (2 and 5 faults
# after 20 passes). The stacks of the pair at such a marker go for 2.7 um
# up and down (five stacks of each supply), which frees their M3 and M4
# pads. The rails there are fed by the pairs to either side.
proc supply_stack_entries {path} {
  set x_margin 1.0
  set y_margin 2.7
  set entries {}
  if {![file exists $path]} {
    return $entries
  }
  set file [open $path]
  set supply 0
  set number {(-?[0-9.]+)}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set supply [regexp {net:(VDD|VSS)(\s|$)} $sources]
    } elseif {$supply && [regexp "bbox = \\($number, $number\\) - \\($number, $number\\)" $line -> x1 y1 x2 y2]} {
      set entry [list stacks {*}[lmap value [list [expr {$x1 - $x_margin}] [expr {$y1 - $y_margin}] \
        [expr {$x2 + $x_margin}] [expr {$y2 + $y_margin}]] {format %.3f $value}]]
      if {$entry ni $entries} {
        lappend entries $entry
      }
    }
  }
  close $file
  return $entries
}

# The blocked entries, one to a line, for the next session
proc save_blocked {path blocked} {
  set file [open $path w]
  puts $file [join $blocked \n]
  close $file
}

proc route_in_sessions {stage output {blocked {}}} {
  set build_dir $::build_dir
  set blocked_file $build_dir/reports/${stage}_blocked_nets.txt
  save_blocked $blocked_file $blocked
  set attempts 5
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set log $build_dir/logs/${stage}_route_$attempt.log
    file mkdir [file dirname $log]
    set failed [catch {exec bash -c "set -o pipefail; ECO_ROUTE_STAGE=$stage ECO_ROUTE_OUTPUT=$output \
      [info nameofexecutable] -no_init -no_splash -exit \
      -threads $::threads $::root/flow/lib/eco_route.tcl 2>&1 | tee $log" >@ stdout} message]
    set file [open $log]
    set text [read $file]
    close $file
    if {!$failed && [regexp {eco_route: clean} $text]} {
      puts "$stage: route attempt $attempt routed clean"
      return 1
    }

    # 12 violations were left after six passes in the top's run S13, third
    # session.
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] && [regexp {eco_route: (\d+) violations left} $text -> left]} {
      set marked {}
      foreach name [marker_net_names $build_dir/reports/${stage}_drc.rpt] {
        if {$name ni {VDD VSS} && [list net $name] ni $blocked} {
          lappend marked [list net $name]
        }
      }
      set stacks {}
      foreach entry [supply_stack_entries $build_dir/reports/${stage}_drc.rpt] {
        if {$entry ni $blocked} {
          lappend stacks $entry
        }
      }
      if {[llength $marked] || [llength $stacks]} {
        lappend blocked {*}$marked {*}$stacks
        puts "$stage: route attempt $attempt left $left violations, [llength $marked] nets at them to route again, supply via stacks out in [llength $stacks] boxes"
        save_blocked $blocked_file $blocked
        continue
      }
      # Every net at the markers was routed again already. In the top's
      # ECO of run S19 one spacing fault between VSS, where the grid's via
      # stack meets the corner of lane 2, and net28812 stood through every
      # pass of the session that had routed that net from nothing, as in
      # the one before. The nets around such a marker are routed again
      # with it, so that the router plans that place anew.
      set areas {}
      foreach box [marker_boxes $build_dir/reports/${stage}_drc.rpt] {
        if {[list area {*}$box] ni $blocked && [list area {*}$box] ni $areas} {
          lappend areas [list area {*}$box]
        }
      }
      if {[llength $areas]} {
        lappend blocked {*}$areas
        puts "$stage: route attempt $attempt left $left violations at nets routed again already, the nets around [llength $areas] markers to route again"
        save_blocked $blocked_file $blocked
        continue
      }
    }
    if {![llength $pins]} {
      puts "$stage: route attempt $attempt failed: [lindex [split [string trim $message] \n] end]"
      return 0
    }
    foreach {match name} $pins {
      lappend blocked [list pin $name]
      puts "$stage: route attempt $attempt stopped at $name, its net to route again"
    }
    save_blocked $blocked_file $blocked
  }
  return 0
}
