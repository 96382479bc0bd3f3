# =============================================================================
# place.tcl : electrical repair and detailed placement
# =============================================================================

source [file dirname [info script]]/session.tcl

open_stage gplace

# The level's placement settings (flow/LEVEL/placement.tcl)
if {[file exists $root/flow/$level/placement.tcl]} {
  source $root/flow/$level/placement.tcl
}

# Repair
estimate_parasitics -placement

# The func constraints hold scan_en at 0, which hides its net from repair,
# while shift mode switches it. It is repaired as a free input.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
# A level may have the repair buffers rebuilt as timing-driven trees
# (place_rebuffer), as the placer's kept timing-driven rounds do.
if {[info exists place_rebuffer] && $place_rebuffer} {
  rsz::fully_rebuffer NULL
}
repair_tie_fanout -separation 1.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]
repair_tie_fanout -separation 1.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]

# Setup repair at the slow corner
repair_timing -setup -verbose

# Supplies of the repair buffers
global_connect

# Legal placement
# No optimize_mirroring: its result depends on where the nets lie in
# memory (cts.tcl).
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary place
save_stage place
write_def $build_dir/place.def

# Congestion estimate, not kept in the database. Ten rounds of rip-up give
# a fair picture of the overflow, where the default fifty can take longer
# than the whole placement.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $build_dir/reports/place_congestion.rpt
