# =============================================================================
# gplace.tcl : port buffers, global placement, scan stitch
# =============================================================================

source [file dirname [info script]]/session.tcl

open_stage pdn

# Ports and synthesis buffers
remove_buffers
buffer_ports -buffer_cell [lindex $buffer_cell 0]

# Pins from a placement without them
global_placement -skip_io -density $place_density
source $root/flow/$level/pins.tcl

# Timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan stitch
source_hook flow/scan/stitch.tcl

# Supplies of the port and timing buffers
global_connect

estimate_parasitics -placement
report_timing_summary gplace
save_stage gplace
