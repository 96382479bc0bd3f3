# =============================================================================
# handoff_readback.tcl : hand-off SDC read in plain OpenSTA
# =============================================================================

# Runs in plain sta, where none of the sign-off tool's procedures exist, on
# the kit's Liberty, the netlist and the parasitics, as a chip team would.

source [file dirname [info script]]/setup.tcl

set sdc_file [file normalize $::env(SDC_FILE)]
set netlist  [file normalize $::env(NETLIST)]

set source_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]

suppress_msg 1212 1111

# -----------------------------------------------------------------------------
# Views, netlist and parasitics
# -----------------------------------------------------------------------------

# The corners and the order of reading follow flow/lib/handoff_sdc.tcl, so
# that the slack must come out the same.
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $design

if {$source_stage eq "final"} {
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/final_$corner.spef
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing, so every warning or
# error while reading counts as a failure.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  return $text
}

set problems {}
foreach line [split [captured {read_sdc $sdc_file}] "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend problems [string trim $line]
  }
}

foreach line [split [captured {check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks}] "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}

puts "handoff_readback: [file tail $sdc_file] on [file tail $netlist],\
  [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

# -----------------------------------------------------------------------------
# Slack against the source SDC
# -----------------------------------------------------------------------------

# The timer keeps delays in single precision, and two sessions end in
# different last digits. On the placed lane, whose clock had no tree, shift
# mode's setup WNS differed by 0.135 ps in 20,344 ps and the functional
# setup TNS by 3.9 ps in 2.14e6 ps. Each figure may therefore differ by
# 0.01 ps plus 1e-5 of itself.
proc close_to {value reference} {
  expr {abs($value - $reference) <= 0.01 + 1e-5 * abs($reference)}
}

set file [open [file rootname $sdc_file].slack]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line side wns tns
  set read_wns [worst_slack -$side]
  set read_tns [total_negative_slack -$side]
  puts [format "handoff_readback: %s WNS %.3f TNS %.3f, source %.3f and %.3f" \
    $side $read_wns $read_tns $wns $tns]
  if {![close_to $read_wns $wns] || ![close_to $read_tns $tns]} {
    lappend problems "$side slack differs from the source SDC"
  }
}
close $file

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "    $problem"
  }
  puts "handoff_readback: FAIL ([llength $problems] problems)"
  exit 1
}
puts "handoff_readback: PASS"
