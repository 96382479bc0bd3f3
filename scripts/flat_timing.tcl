# =============================================================================
# flat_timing.tcl : lane and top timed flat, one corner and mode
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc fail {message} {
  puts "FAIL flat_timing $::corner $::mode: $message"
  exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set root  [file normalize [pwd]]
set build [setting BUILD build]

# Library lists as the flow builds them. At the top level they would also
# hold the lane's abstract view, which a flat session must not read.
set ::env(LEVEL)     sxi_top
set ::env(BUILD_DIR) [setting BUILD_DIR $build/sxi_top]
set ::env(LIB_CACHE) [setting LIB_CACHE $build/lib]
set ::env(THREADS)   [setting THREADS 4]
source $root/flow/lib/setup.tcl

# Set after the flow's setup, which uses the name corner for its own loop
set corner [setting CORNER ss]
set mode   [setting MODE func]
set clocks [setting CLOCKS propagated]

set lane_netlist [setting LANE_NETLIST $build/sxi_lane/final.v]
set top_netlist  [setting TOP_NETLIST  $build/sxi_top/final.v]
set lane_spef    [setting LANE_SPEF    $build/sxi_lane/final_$corner.spef]
set top_spef     [setting TOP_SPEF     $build/sxi_top/final_$corner.spef]
set reports      [setting REPORTS      $build/sxi_top/reports/flat]
set sdc          [setting SDC          $root/constraints/sxi_top.$mode.sdc]

set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set insertion_limit 600
set skew_limit      100

if {$corner ni {ss ff}} {
  fail "CORNER must be ss or ff"
}
if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}

# Setup at SS, hold at SS and FF, in both modes
set checks [dict get {ss {max min} ff min} $corner]

foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {$clocks ni {propagated ideal}} {
  fail "CLOCKS must be propagated or ideal"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

suppress_msg 1212
set start [clock seconds]

define_corners $corner
set liberty [concat $cell_libs($corner) $macro_libs]
foreach lib $liberty {
  read_liberty $lib
}
puts "flat_timing: [llength $cell_libs($corner)] cell and [llength $macro_libs] macro Liberty files of corner $corner"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design sxi_top
puts "flat_timing: $lane_netlist as $lanes"
puts "flat_timing: $top_netlist, linked at [elapsed]"

# The top's SPEF comes first: its nets end at the lanes' pins, and each
# lane's SPEF, read after it, joins the lane's side of those nets to them.
# Read the other way round, as up to run S11, a net from the top into a lane
# reached the loads inside with no wire at all: place10746 to
# u_lane3/hold7383/A gave 0 ps of wire delay and the driver's 163 ps of
# slew, where the joined networks give 305 ps and 911 ps.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
  }
}
read_parasitics
puts "flat_timing: $top_spef on the top, then $lane_spef on each lane, read at [elapsed]"

# The SDC propagates the clocks and counts port budgets from the mean
# register arrival once the tree is marked as built. The top's sign-off
# reads the lanes as hardened blocks, whose registers its mean leaves out;
# timed flat, the mean over every register, the lanes' included, lay 60.6 ps
# later at SS (514.7 against the top's own 454.1 ps, run S15), so that port
# paths were held to budgets other than those signed off. A copy of the SDC
# in the reports folder therefore takes its reference from the top's own
# registers (top_mean_arrival), as sign-off does.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set own [dict filter $pins script {pin corners} {
    expr {[lsearch -exact $::lanes [lindex [split [get_full_name $pin] /] 0]] < 0}
  }]
  if {![dict size $own]} {
    fail "top_mean_arrival: no register of the top's own on $name"
  }
  set sums {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict set sums $corner [expr {($corner in [dict keys $sums] ? [dict get $sums $corner] : 0) + $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict size $own]}}]
  # The register nearest that mean at every corner, ties by name
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "top_mean_arrival: every register of the top's own on $name is clocked inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] best_off label best
  puts [format "flat_timing: %s budgets from %s, %.1f ps from the mean of the top's %d registers" \
    $name $label [sta::time_sta_ui $best_off] [dict size $own]]
  return [list -clock $name -reference_pin $best]
}
set file [open $sdc]
set text [read $file]
close $file
set count [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {!$count} {
  fail "$sdc takes no budget from at_mean_arrival"
}
file mkdir $reports
set flat_sdc $reports/${corner}_$mode.sdc
set file [open $flat_sdc w]
puts $file "# Generated by scripts/flat_timing.tcl from [file tail $sdc]: budgets from the top's own registers"
puts -nonewline $file $text
close $file

set clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $flat_sdc
puts "flat_timing: $sdc, corner $corner, mode $mode, $clocks clocks, read at [elapsed]"

# Output loads set by the SDC reach annotated nets only when the parasitics
# are read again, and the lanes' are read after the top's once more.
read_parasitics

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set missed {}
set kinds {}
foreach check $checks {
  set kind [dict get {max setup min hold} $check]
  lappend kinds $kind
  set report $reports/${corner}_${mode}_$check.rpt
  report_checks -path_delay $check -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $report
  report_checks -path_delay $check -group_path_count 200 -sort_by_slack -format end -digits 1 >> $report

  # A check with no path returns a huge slack, which must not pass.
  set wns [worst_slack -$check]
  set tns [total_negative_slack -$check]
  if {$wns > 1e6} {
    fail "no $kind path"
  }
  puts "flat_timing: $kind paths reported at [elapsed]"
  puts [format "flat_timing: %-20s %9.1f ps" "$kind WNS" $wns]
  puts [format "flat_timing: %-20s %9.1f ps" "$kind TNS" $tns]
  if {$wns < 0} {
    lappend missed "$kind WNS [format %.1f $wns] ps"
  }
}

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------

# Every pin against its cell's limit, across the lanes' edges. A lane's
# timing view gave its input pins no slew limit up to run S11, so that the
# slew which the top brings to the first cells inside a lane was judged
# nowhere: neither by the top's repair nor by sign-off, which reads that
# view. Both modes are checked, because case analysis in func leaves the
# held scan_en port out of the capacitance check.
set electrical_report $reports/${corner}_${mode}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $electrical_report
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts [format "flat_timing: %-20s %9d pins" "over slew limit" $slew_misses]
puts [format "flat_timing: %-20s %9d pins" "over cap limit" $cap_misses]
if {$slew_misses} {
  lappend missed "$slew_misses pins over their slew limit"
}
if {$cap_misses} {
  lappend missed "$cap_misses pins over their capacitance limit"
}

# -----------------------------------------------------------------------------
# core_clk insertion and skew
# -----------------------------------------------------------------------------

# Every register and macro clock pin on core_clk, lanes included, with the
# latency that the port budgets use (the mean of early and late arrival).
# The specification sets insertion from the block pin to any flop and skew
# among them, so both limits are judged at the flops; the SRAM clock pins,
# which each lane clocks ahead of its flops, are listed and reported beside
# them. With ideal clocks the arrival at a register pin still holds the wire
# delay of the untreed clock net, so a database without a tree is timed for
# slack alone. The limits serve the balance with the PE clusters at the
# functional clock and are judged in func only. Shift runs the same trees,
# where skew shows in the hold slack.
if {$clocks eq "propagated" && $mode eq "func"} {
  set latencies [dict create]
  set macro_pins {}
  set sinks [::clock_arrival::latencies]
  if {[dict exists $sinks core_clk]} {
    dict for {pin corners} [dict get $sinks core_clk] {
      set name [get_full_name $pin]
      dict set latencies $name [sta::time_sta_ui [dict get $corners $corner]]
      if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend macro_pins $name
      }
    }
  }
  set flops [dict filter $latencies script {name latency} {expr {$name ni $macro_pins}}]
  if {![dict size $flops]} {
    fail "no flop reached by core_clk"
  }

  set ordered [lsort -real -stride 2 -index 1 $latencies]
  set ordered_flops [lsort -real -stride 2 -index 1 $flops]
  lassign [lrange $ordered_flops 0 1] earliest_pin earliest
  lassign [lrange $ordered_flops end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]

  set file [open $reports/${corner}_${mode}_clock.rpt w]
  puts $file "# core_clk latency at every register and macro clock pin, ps (macros marked)"
  foreach {pin latency} $ordered {
    puts $file [format "%8.1f  %s%s" $latency $pin [expr {$pin in $macro_pins ? "  (macro)" : ""}]]
  }
  close $file

  puts [format "flat_timing: %-20s %9.1f ps  (%s)" "core_clk insertion" $latest $latest_pin]
  puts [format "flat_timing: %-20s %9.1f ps  (%s)" "earliest flop" $earliest $earliest_pin]
  puts [format "flat_timing: %-20s %9.1f ps  over %d flops" "core_clk skew" $skew \
    [expr {[llength $ordered_flops] / 2}]]
  if {[llength $macro_pins]} {
    lassign [lrange $ordered 0 1] first_pin first
    puts [format "flat_timing: %-20s %9.1f ps  over %d flops and %d macro clock pins, earliest %.1f ps (%s)" \
      "spread with macros" [expr {$latest - min($first, $earliest)}] \
      [expr {[llength $ordered_flops] / 2}] [llength $macro_pins] $first $first_pin]
  }

  if {$latest > $insertion_limit} {
    lappend missed "insertion [format %.1f $latest] ps over $insertion_limit"
  }
  if {$skew > $skew_limit} {
    lappend missed "skew [format %.1f $skew] ps over $skew_limit"
  }
} elseif {$clocks ne "propagated"} {
  puts "flat_timing: insertion and skew not checked with ideal clocks"
} else {
  puts "flat_timing: insertion and skew judged in func only"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "flat_timing: reports in $reports, done at [elapsed]"
if {[llength $missed]} {
  fail [join $missed ", "]
}
set slack "[join $kinds " and "] slack"
if {$clocks eq "propagated" && $mode eq "func"} {
  puts "PASS flat_timing $corner $mode: $slack, slew, capacitance, insertion and skew within limits"
} elseif {$clocks eq "propagated"} {
  puts "PASS flat_timing $corner $mode: $slack, slew and capacitance within limits"
} else {
  puts "PASS flat_timing $corner $mode: $slack, slew and capacitance met with ideal clocks"
}
exit 0
