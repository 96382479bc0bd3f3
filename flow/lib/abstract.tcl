# =============================================================================
# abstract.tcl : abstract LEF and timing model of a level
# =============================================================================

# From the routed level by default. With ABSTRACT_STAGE=grt the views come
# from the global route, with its estimated wires, into abstract_early/, so
# that the top can be placed, clocked and routed while the level is still in
# detailed routing. The top's ECO and sign-off read the routed views.

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/slew.tcl

set source_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set abstract_dir $build_dir/[expr {$source_stage eq "final" ? "abstract" : "abstract_early"}]
file mkdir $abstract_dir

read_libs
read_db $build_dir/$source_stage.odb

# write_timing_model counts the port driving cell into every arc, about 25 ps
# on ASAP7, and the top adds its own driver again. The driver is therefore
# dropped from the constraints in this session.
proc set_driving_cell {args} {}
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {$source_stage eq "final"} {
  # The kit has one set of extraction rules: the final stage writes the
  # slow and fast corners' SPEF alike, and the slow one serves the typical
  # view.
  read_spef $build_dir/final_[expr {$corners eq "tt" ? "ss" : $corners}].spef
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer \
    -clock $min_clock_layer-$max_route_layer
  set_route_adjustments
  global_route
  estimate_parasitics -global_routing
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design \
  $abstract_dir/${design}_$corners.lib

# write_timing_model gives the level's pins no slew limit, and its arcs no
# input slew axis, so the top neither repairs nor times the slew at a
# lane's inputs. On the routed top of run S11, up to 1.08 ns reached the
# lanes' pins (u_lane7/test_mode, and 912 ps at u_lane3/job_data[43]), where
# the first cells inside have the kit's limit, and sign-off, which reads the
# view as given, judged none of them. The view therefore carries the kit's
# limit as its library default.
proc limit_view_slew {path limit} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set done 0
  foreach line $lines {
    lappend out $line
    if {!$done && [regexp {^(\s*)time_unit\s*:\s*"1ps"\s*;} $line -> indent]} {
      lappend out "${indent}default_max_transition : $limit ;"
      set done 1
    }
  }
  if {!$done} {
    error "abstract: no time_unit of 1ps in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: pins of $path limited to $limit ps of slew"
}
limit_view_slew $abstract_dir/${design}_$corners.lib [kit_slew_limit]

# The obstruction of every occupied layer covers the whole outline. Written
# as it comes, it ends where the level's last shape ends, which the fill
# moves: 126.234 um from the global route against 126.329 um routed (run S2),
# so that the top, laid out with the early view, could have routed over the
# lane's fill.
proc obstruct_outline {path} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set outline [format "RECT %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}]]
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set in_obs 0
  set rects 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr rects
    }
    lappend out $line
  }
  if {!$rects} {
    error "abstract: no obstruction found in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: $rects obstructions set to the outline"
}

if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
  obstruct_outline $abstract_dir/$design.lef
}

# Both views' checks carry the level's derate (flow/lib/view_derate.tcl).
# The early view serves the top's placement, tree and global route, which
# would otherwise see the lane inputs up to 9.4 ps better at FF (hold) and
# 37 ps better at SS (setup) than the top's ECO and sign-off do.
source [file dirname [info script]]/view_derate.tcl
derate_view_checks $abstract_dir/${design}_$corners.lib
