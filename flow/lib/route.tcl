# =============================================================================
# route.tcl : detailed route from the global guides
# =============================================================================

source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/markers.tcl

set clock_tree_built 1
open_stage grt

set drc_report $build_dir/reports/route_drc.rpt
# The first three passes rip up and reroute everything; from the fourth on
# the router repairs only around its markers, which is where the lane's
# 2,174 violations after three passes (run S1) have to be resolved. It stops
# early once no violation is left, and the bound keeps a layout that does not
# converge to a known run time with its violations listed. The top of run
# S19 routed clean only in pass 20 (one violation stood from pass 16 to
# 19), so the bound is 30.
set route_passes 30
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
