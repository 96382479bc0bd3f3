# =============================================================================
# check.tcl : constraint, macro and supply checks on a placed level
# =============================================================================

source [file dirname [info script]]/session.tcl

read_libs
read_db $build_dir/gplace.odb
source $platform/setRC.tcl

set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts [format "%-28s PASS" $name]
    return
  }
  puts [format "%-28s FAIL (%d)" $name [llength $problems]]
  foreach problem [lrange $problems 0 19] {
    puts "    $problem"
  }
  incr ::failures
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing, so its messages are
# collected and every such warning counts as an error.
tee -variable sdc_log -quiet [list read_sdc $sdc_func]
set problems {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-\d+\]} $line]} {
    lappend problems [string trim $line]
  }
}
verdict "sdc names" $problems

tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set problems {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
verdict "constrained endpoints" $problems

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  foreach {x y} [$inst getOrigin] {}
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid at ($x, $y)"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict "macro placement" $problems

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
verdict "supply pins" $problems

# Cells are not legal yet after global placement, so the grid is checked on
# its own and the cells by their pins above.
foreach net {VDD VSS} {
  set error_file $build_dir/reports/check_grid_$net.rpt
  file delete $error_file
  set problems {}
  if {[catch {check_power_grid -net $net -floorplanning -error_file $error_file} message]} {
    lappend problems $message
  }
  if {[file exists $error_file] && [file size $error_file] > 0} {
    lappend problems "see $error_file"
  }
  verdict "power grid $net" $problems
}

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
