# =============================================================================
# markers.tcl : violations in a router report
# =============================================================================

# Number of markers that detailed_route wrote to a report, 0 without one.
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
