# =============================================================================
# nets.tcl : scan link nets, shared by stitch.tcl and restitch.tcl
# =============================================================================

# The net on a flop's QN, made if the flop drives nothing yet.
proc output_net {block flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the tie cells and buffers
# that only fed it: the RTL's tie of a scan output, or a link that
# placement's repair buffered. A net driven by anything else, such as a
# flop's own QN, stays.
proc drop_if_unused {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set master [[$iterm getInst] getMaster]
    if {![string match TIE* [$master getName]] && ![string match BUF* [$master getName]]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        drop_if_unused $input
      }
    }
  }
}
