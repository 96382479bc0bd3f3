# =============================================================================
# synth.tcl : Yosys synthesis of one level at the slow corner
# =============================================================================

yosys -import
source flow/lib/setup.tcl

set rtl_files [split [string trim $::env(RTL)]]
set netlist   $build_dir/synth.v
set reports   $build_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Cell views
# -----------------------------------------------------------------------------

foreach lib [concat $cell_libs(ss) $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $cell_libs(ss) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------

set blackbox_args {}
foreach block $blocks {
  lappend blackbox_args --blackboxed-module $block
}

# Every array in the RTL is a register bank, some with a clock gate per
# entry, which memory_map cannot split. Memory inference is therefore off.
read_slang -D SYNTHESIS --no-implicit-memories --top $design {*}$blackbox_args {*}$rtl_files
hierarchy -check -top $design

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# The kit's full and half adder map and the generic ABC pass of synth are left
# out. Carry chains then reach the Liberty mapping as plain gates and come out
# with much shorter paths on this kit.
synth -top $design -flatten -noabc
opt -purge

# Registers take the names of the signals they drive, so that paths,
# exceptions and scan chains can be read against the RTL.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# Flops take the LVT view, the fastest for clock-to-output and the Vt that is
# free of the SLVT budget.
set flop_lib [lsearch -inline $cell_libs(ss) *SEQ_LVT_SS*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------

# Outputs of a mapped cone drive about four BUFx2 inputs (0.52 fF each).
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell [lindex $buffer_cell 0]"
puts $file "set_load 2.1"
close $file

setundef -zero
abc -D $synth_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# -----------------------------------------------------------------------------
# Netlist and counts
# -----------------------------------------------------------------------------

write_verilog -noattr -noexpr -nohex -nodec $netlist
set macro_liberty_args {}
foreach lib $macro_libs {
  lappend macro_liberty_args -liberty $lib
}
tee -q -o $reports/synth_stat.rpt stat {*}$liberty_args {*}$macro_liberty_args

# Summary for the run table. Buffers and ties are counted apart from logic
# because repair replaces most of them after placement.
proc stat_json {args} {
  set text [tee -q -s result.string stat -json {*}$args]
  return [string range $text [string first "\"design\"" $text] end]
}
set cell_json  [stat_json {*}$liberty_args]
set total_json [stat_json {*}$liberty_args {*}$macro_liberty_args]
regexp {"area":\s+([0-9.]+)} $cell_json -> cell_area
regexp {"area":\s+([0-9.]+)} $total_json -> total_area
regexp {"num_cells_by_type":\s+\{([^\}]*)\}} $cell_json -> by_type

foreach kind {total logic flop buffer tie clock_gate macro slvt} {
  set cells($kind) 0
}
foreach {-> master number} [regexp -all -inline {"([^"]+)":\s+(\d+)} $by_type] {
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr cells(macro) $number
    continue
  }
  incr cells(total) $number
  if {$vt eq "SL"} {
    incr cells(slvt) $number
  }
  switch -glob $master {
    BUF*    { incr cells(buffer) $number }
    TIE*    { incr cells(tie) $number }
    ICG*    { incr cells(clock_gate) $number; incr cells(logic) $number }
    DFF*    { incr cells(flop) $number; incr cells(logic) $number }
    default { incr cells(logic) $number }
  }
}

set file [open $reports/synth_cells.rpt w]
puts $file [format "%-30s %10s" "design" $design]
puts $file [format "%-30s %10d" "standard cells" $cells(total)]
puts $file [format "%-30s %10d" "logic cells (no buffer, tie)" $cells(logic)]
puts $file [format "%-30s %10d" "flops" $cells(flop)]
puts $file [format "%-30s %10d" "buffers" $cells(buffer)]
puts $file [format "%-30s %10d" "ties" $cells(tie)]
puts $file [format "%-30s %10d" "clock gates" $cells(clock_gate)]
puts $file [format "%-30s %10d" "macros and blocks" $cells(macro)]
puts $file [format "%-30s %10.1f" "SLVT share (%)" [expr {100.0 * $cells(slvt) / max(1, $cells(total))}]]
puts $file [format "%-30s %10.1f" "standard cell area (um2)" $cell_area]
puts $file [format "%-30s %10.1f" "macro area (um2)" [expr {$total_area - $cell_area}]]
close $file
