# =============================================================================
# gplace.tcl : port buffers, global placement, scan stitch
# =============================================================================

source [file dirname [info script]]/session.tcl

open_stage pdn

# buffer_ports passes over inputs under case analysis or joined straight to
# an output (the lane number on out_data), and outputs held by a tie cell.
# Each gets a buffer of its own. Clock ports stay, and the scan ports, which
# the stitch rewires.
proc buffer_remaining_ports {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set skip {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$name in $skip || [string match scan_in* $name] || [string match scan_out* $name]} continue
    set buffered 1
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
      }
      if {[llength [$net getBTerms]] > 1} { set buffered 0 }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set buffered 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffered 1
        }
      }
    } else {
      continue
    }
    if {$buffered} continue
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set inst [odb::dbInst_create $block $master port_buffer_$base]
    set side [odb::dbNet_create $block port_net_$base]
    $bterm disconnect
    $bterm connect $side
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $side
      [$inst findITerm Y] connect $net
    } else {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $side
    }
    incr count
  }
  puts "ports: $count more ports buffered"
}

# Ports and synthesis buffers
remove_buffers
buffer_ports -buffer_cell [lindex $buffer_cell 0]
buffer_remaining_ports [lindex $buffer_cell 0]

# Pins from a placement without them
global_placement -skip_io -density $place_density
source $root/flow/$level/pins.tcl

# Timing-driven placement
# A level may set gpl_keep_resize_overflow in flow/LEVEL/placement.tcl, the
# overflow below which the placer keeps the buffers of its timing-driven
# rounds; unset, the placer's default holds.
if {[file exists $root/flow/$level/placement.tcl]} {
  source $root/flow/$level/placement.tcl
}
set keep_options {}
if {[info exists gpl_keep_resize_overflow]} {
  lappend keep_options -keep_resize_below_overflow $gpl_keep_resize_overflow
}
global_placement -timing_driven -routability_driven -density $place_density {*}$keep_options

# Scan stitch
source_hook flow/scan/stitch.tcl

# Supplies of the port and timing buffers
global_connect

estimate_parasitics -placement
report_timing_summary gplace
save_stage gplace
