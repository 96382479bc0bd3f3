# =============================================================================
# session.tcl : OpenROAD session, views, database and constraints
# =============================================================================

source [file dirname [info script]]/setup.tcl

# The kit's SIMPLE libraries carry a timing group on an output pin, which
# OpenSTA reports once per cell and corner.
suppress_message STA 1212
# The kit's fast RVT SIMPLE library is a later release whose arcs are grouped
# unlike the slow one's, which OpenSTA reports once per cell and arc.
suppress_message STA 1111

set_thread_count $threads

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss"}]
set stage_start [clock seconds]

file mkdir $build_dir/reports $build_dir/images

# -----------------------------------------------------------------------------
# Views and database
# -----------------------------------------------------------------------------

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_libs {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {stage} {
  read_libs
  read_db $::build_dir/$stage.odb
  read_constraints
  set_routing_layers -signal $::min_route_layer-$::max_route_layer \
    -clock $::min_clock_layer-$::max_route_layer
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Global routing capacity held back on each layer, from the level's
# route_adjustments
proc set_route_adjustments {} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc read_constraints {} {
  source $::platform/setRC.tcl
  read_sdc $::sdc_func
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  puts [format "stage %s finished in %d s" $stage [expr {[clock seconds] - $::stage_start}]]
}

# Hooks run at global level, as if sourced from the stage script. One that is
# not written yet is skipped, so that the stages run before the scan scripts
# exist.
proc source_hook {path} {
  if {[file exists $::root/$path]} {
    uplevel #0 [list source $::root/$path]
  } else {
    puts "WARNING: $path not found, step skipped"
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_timing_summary {stage} {
  set file $::build_dir/reports/${stage}_timing.rpt
  file delete $file
  foreach command {
    {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1}
    {report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end}
    {report_tns -digits 1}
    {report_wns -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_design_area}
  } {
    tee -file $file -append -quiet $command
  }
  if {$::clock_tree_built} {
    foreach command {
      {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout input_pins} -digits 1}
      {report_checks -path_delay min -group_path_count 40 -sort_by_slack -format end}
      {report_tns -min -digits 1}
      {report_wns -min -digits 1}
    } {
      tee -file $file -append -quiet $command
    }
  }
  puts [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Register latencies at each corner, then the timer's own reports, whose
# latency counts the hardened blocks' tree from their timing views.
proc report_clock_tree {stage} {
  set file $::build_dir/reports/${stage}_clock.rpt
  set report [open $file w]
  puts $report [format "%-10s %-6s %10s %10s %10s %10s %10s" clock corner registers min mean max skew]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set min  [tcl::mathfunc::min {*}$values]
      set max  [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-10s %-6s %10d %10.1f %10.1f %10.1f %10.1f" \
        $clock $corner [llength $values] $min $mean $max [expr {$max - $min}]]
      puts $report $line
      puts "$stage: $line"
    }
  }
  close $report
  foreach command {
    {report_clock_latency -include_internal_latency -digits 1}
    {report_clock_skew -setup -include_internal_latency -digits 1}
    {report_clock_skew -hold -include_internal_latency -digits 1}
  } {
    tee -file $file -append -quiet $command
  }
}
