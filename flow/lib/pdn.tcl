# =============================================================================
# pdn.tcl : power grid from the level's grid definition
# =============================================================================

source [file dirname [info script]]/session.tcl

open_stage floorplan

source $root/flow/$level/pdn.tcl
global_connect
pdngen

# A level may change the grid that pdngen built.
if {[file exists $root/flow/$level/pdn_after.tcl]} {
  source $root/flow/$level/pdn_after.tcl
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
