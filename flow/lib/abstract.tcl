# =============================================================================
# abstract.tcl : abstract LEF and timing model of a routed level
# =============================================================================

source [file dirname [info script]]/session.tcl

set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_libs
read_db $build_dir/final.odb
read_spef $build_dir/final_$corners.spef

# write_timing_model counts the port driving cell into every arc, about 25 ps
# on ASAP7, and the top adds its own driver again. The driver is therefore
# dropped from the constraints in this session.
proc set_driving_cell {args} {}
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners -cell_name $design \
  $abstract_dir/${design}_$corners.lib

if {$corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
