# =============================================================================
# port_names.tcl : port nets named after their ports
# =============================================================================

# write_verilog connects an input port only to a net of the port's own name,
# and declares every other net under its own name. The port buffers leave an
# input's old net, and its name, on the inner side: the inner net is renamed
# first, then the port's net takes the port's name.
proc free_port_names {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      regsub -all {[^A-Za-z0-9_]} $name _ base
      $net rename port_inner_$base
      incr count
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getName] eq [$bterm getName]} {
      continue
    }
    $net rename [$bterm getName]
    incr count
  }
  puts "port_names: $count nets renamed"
}
