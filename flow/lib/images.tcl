# =============================================================================
# images.tcl : pictures of the placed or routed layout
# =============================================================================

source [file dirname [info script]]/setup.tcl

set stage $::env(STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Everything, supply grid included
save_image -area $area -width 1200 $build_dir/images/$stage.png

# Cells, macros and signal wires without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1200 $build_dir/images/${stage}_signals.png

# Cells, macros and pins alone
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -width 1200 $build_dir/images/${stage}_cells.png
