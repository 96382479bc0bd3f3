# =============================================================================
# session.tcl : OpenROAD session, views, database and constraints
# =============================================================================

source [file dirname [info script]]/setup.tcl

# The kit's SIMPLE libraries carry a timing group on an output pin, which
# OpenSTA reports once per cell and corner.
suppress_message STA 1212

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
}
