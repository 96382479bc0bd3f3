# =============================================================================
# pdn.tcl : power grid from the level's grid definition
# =============================================================================

source [file dirname [info script]]/session.tcl

open_stage floorplan

source $root/flow/$level/pdn.tcl
global_connect
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
