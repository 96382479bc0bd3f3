# =============================================================================
# floorplan.tcl : netlist to outline, macros, pins, taps, scan cells
# =============================================================================

source [file dirname [info script]]/session.tcl

# Netlist
read_lefs
read_libs
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Outline, tracks and macros
source $root/flow/$level/floorplan.tcl

# Pins
source $root/flow/$level/pins.tcl

# Taps and end caps
tapcell -distance 25 \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo_x -halo_width_y $tap_halo_y

# Scan swap
source_hook flow/scan/swap.tcl

report_design_area
save_stage floorplan
