# =============================================================================
# gds.tcl : stream the final layout with KLayout
# =============================================================================

source [file dirname [info script]]/setup.tcl

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

# The DEF gives the level's own shapes and every cell as an empty shell. The
# shells are filled from the kit's GDS, then from each hardened level's GDS,
# whose copy of a cell replaces an earlier one instead of adding to it. The
# memories have no layout and stay empty, as in the platform's own flow.
set stream {
import sys
import klayout.db as db

design, layer_file, def_file, out_file, lefs, files, empty = sys.argv[1:8]

technology = db.Technology()
technology.load(layer_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in files.split():
    layout.read(path, merge)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in empty.split()):
        missing.append(cell.name)
for name in missing:
    print(f"gds: {name} has no layout")
result.write(out_file)
print(f"gds: {out_file} written, {result.cells()} cells")
sys.exit(1 if missing else 0)
}

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs   [concat [list $tech_lef] $cell_lefs $macro_lefs]
set files  [concat $cell_gds $block_gds]

exec $python -c $stream $design $platform/KLayout/asap7.lyt $build_dir/final.def \
  $build_dir/final.gds $lefs $files fakeram >@ stdout 2>@ stderr
