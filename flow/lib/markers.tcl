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

# Signal net names that a router report gives beside its markers
proc marker_net_names {path} {
  set names {}
  if {![file exists $path]} {
    return $names
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  return $names
}

# A net of the open database by a report's name. The report escapes
# brackets that the database may keep plain.
proc find_report_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  return $net
}

# Signal nets that a router report names beside its markers. The supplies
# and the hardened blocks' obstructions stand as they are; only a signal net
# can be routed again.
proc marker_nets {path} {
  set nets {}
  foreach name [marker_net_names $path] {
    set net [find_report_net $name]
    if {$net eq "NULL"} {
      error "markers: net $name of $path not found"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}
