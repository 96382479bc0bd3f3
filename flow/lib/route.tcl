# =============================================================================
# route.tcl : detailed route from the global guides
# =============================================================================

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/markers.tcl

set clock_tree_built 1
open_stage grt

set drc_report $build_dir/reports/route_drc.rpt
# Bounded, so that a layout that does not converge still ends with its
# violations listed. A pass took about 40 minutes on the lane at eight
# threads (run C6). The router counts its passes from 0, so an end of 2
# runs three: 15,868, 2,804 and 2,174 violations on the lane (run S1).
set route_passes 2
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $route_passes

puts "route: [count_markers $drc_report] violations left"

report_design_area
save_stage route

# Parasitics for the timing ECO that follows. Extraction drops the router's
# patches from the open database, so it runs after the database is written.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
