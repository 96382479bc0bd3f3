# =============================================================================
# slew.tcl : the kit's slew limit, for the stages that apply it themselves
# =============================================================================

# Kept out of setup.tcl, which every stage reads, so that the abstract and
# ECO stages that use it rerun alone when it changes.

# The kit's slew limit in ps: the max_transition of every pin of its cell
# libraries (their library defaults differ, 320 or 4000 ps), which the
# hardened levels' timing views are given too (abstract.tcl).
proc kit_slew_limit {} {
  set values [dict create]
  foreach {corner tag} $::corner_tags {
    foreach lib $::cell_libs($corner) {
      set file [open $lib]
      set text [read $file]
      close $file
      foreach {match value} [regexp -all -inline {\n\s*max_transition\s*:\s*([0-9.]+)\s*;} $text] {
        dict set values $value $lib
      }
    }
  }
  if {[dict size $values] != 1} {
    error "the kit's cell pins limit slew to [join [dict keys $values] {, }] ps, not to one value"
  }
  return [lindex [dict keys $values] 0]
}
