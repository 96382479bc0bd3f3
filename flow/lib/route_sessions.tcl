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
# "net NAME" or "area X1 Y1 X2 Y2", a marker's box in um) on their own
# database, which may hold cells that the caller's does not.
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

# The blocked entries, one to a line, for the next session
proc save_blocked {path blocked} {
  set file [open $path w]
  puts $file [join $blocked \n]
  close $file
}

proc route_in_sessions {stage output} {
  set build_dir $::build_dir
  set blocked_file $build_dir/reports/${stage}_blocked_nets.txt
  close [open $blocked_file w]
  set blocked {}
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
      if {[llength $marked]} {
        lappend blocked {*}$marked
        puts "$stage: route attempt $attempt left $left violations, [llength $marked] nets at them to route again"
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
