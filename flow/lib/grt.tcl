# =============================================================================
# grt.tcl : global route and repair on its parasitics
# =============================================================================

source [file dirname [info script]]/session.tcl

set corners $repair_corners
set clock_tree_built 1
open_stage cts

# A level may let global routing end with overflow, in flow/LEVEL/grt.tcl,
# and leave it to detailed routing.
set congestion_options {}
if {[file exists $root/flow/$level/grt.tcl]} {
  source $root/flow/$level/grt.tcl
}

# Route, with the capacity that the level's hook may set for this stage
if {[info exists grt_route_adjustments]} {
  set route_adjustments $grt_route_adjustments
}
set_route_adjustments
global_route -verbose -congestion_report_file $build_dir/reports/grt_congestion.rpt \
  {*}$congestion_options

estimate_parasitics -global_routing
report_timing_summary grt_before_repair

# Electrical repair
# The functional constraints hold scan_en at 0, and repair passes over a
# constant net: the top's scan enable, which the tree's cloned clock gates
# had loaded after placement, reached their SE pins at 1.8 to 2.1 ns (run
# S2). It is freed for the repair.
#
# A level's hook may set a larger slew margin (grt_slew_margin, in percent
# of the limit) and repeat the electrical repair at the start of each timing
# round (grt_round_slew_repair), on the buffers that the round before added.
if {![info exists grt_slew_margin]} {
  set grt_slew_margin 10
}
if {![info exists grt_round_slew_repair]} {
  set grt_round_slew_repair 0
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $grt_slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_options

# Timing repair
# scan_en is left free in repair so that shift paths get hold buffers. It
# takes the earliest arrival that the shift mode gives it, against the
# registers' mean clock arrival; without one its paths go untimed.
set_input_delay {*}$core -min 0 [get_ports scan_en]
# In the lane, legalization and the new routes after one round took hold
# slack from +5 ps down to -24 ps, so a second round runs on those routes.
foreach round {1 2} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  if {$grt_round_slew_repair && $round > 1} {
    repair_design -slew_margin $grt_slew_margin -cap_margin 10
  }
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent 40 -verbose
  set_case_analysis 0 [get_ports scan_en]
  global_connect
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -verbose {*}$congestion_options \
    -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
puts "grt: [sta::max_slew_violation_count] pins over their slew limit"
report_clock_tree grt
report_timing_summary grt
save_stage grt
