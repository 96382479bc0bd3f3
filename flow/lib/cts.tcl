# =============================================================================
# cts.tcl : clock tree and repair at both corners
# =============================================================================

source [file dirname [info script]]/session.tcl

set corners $repair_corners
open_stage place

# A level's clock script may balance its tree on the wires of a global route
# instead of placement estimates. It then sets cts_parasitics to
# global_routing and leaves an incremental route open, so that the repair
# below reads the same wires.
set cts_parasitics placement
set congestion_options {}
if {[file exists $root/flow/$level/grt.tcl]} {
  source $root/flow/$level/grt.tcl
}

# Tree
source $root/flow/$level/clock.tcl
source $root/flow/scan/restitch.tcl
global_connect
detailed_placement
if {$cts_parasitics eq "global_routing"} {
  global_route -end_incremental {*}$congestion_options
}

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
# Pins that the restitch and the delay buffers connected outside the
# resizer leave their nets pending in the estimator, and repair on a global
# route then stops with EST-0104. A placement estimate settles them first.
if {$cts_parasitics eq "global_routing"} {
  estimate_parasitics -placement
}
estimate_parasitics -$cts_parasitics
report_clock_tree cts_tree
report_timing_summary cts_tree

# Repair at both corners
# Functional mode holds scan_en at 0, which leaves every shift path untimed.
# It is freed here so that hold repair covers the scan chains too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
  -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

# Supplies of the repair buffers
global_connect

# Legal placement
if {$cts_parasitics eq "global_routing"} {
  global_route -start_incremental
}
# No optimize_mirroring here or after placement. It visits its candidates
# in the order of a hash table keyed by the nets' addresses in memory, so
# two runs on the same inputs can mirror different cells: in the top's tree
# stage run twice from run S19's placement on one machine, 9,531 and 9,532
# cells were mirrored, and one delay cell of the tree (clock_delay_323)
# differed in orientation, every other cell and location being equal. From
# there the clock tree and every later figure differ, as they did between
# machines in runs S13 to S17. Mirroring gained 0.4% of the top's wire
# length and 1.1% of the lane's at this point.
detailed_placement
check_placement -verbose
if {$cts_parasitics eq "global_routing"} {
  global_route -end_incremental {*}$congestion_options
}

estimate_parasitics -$cts_parasitics
report_clock_tree cts
report_timing_summary cts
save_stage cts
