# =============================================================================
# final.tcl : fill, final database, netlist and parasitics
# =============================================================================

source [file dirname [info script]]/session.tcl

set corners $repair_corners
set clock_tree_built 1
open_stage hold

# Fill, in every threshold flavour: the filler placer matches each gap to
# the implant of the cells beside it (DPL-0050 with LVT fillers alone).
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose

# Supplies of every cell added since placement
global_connect

source [file dirname [info script]]/port_names.tcl
free_port_names

# Database, layout and netlist
# Extraction drops the router's patches from the open database, so the
# database and the DEF are written ahead of it.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $build_dir/final.v

# Parasitics
# The kit has a single set of extraction rules, so both corners get the
# same SPEF.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final_ss.spef
file copy -force $build_dir/final_ss.spef $build_dir/final_ff.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
# Port budgets from the extracted tree (eco.tcl)
read_constraints
set_propagated_clock [all_clocks]

report_clock_tree final
report_timing_summary final
report_cell_usage -file $build_dir/reports/final_cells.rpt
