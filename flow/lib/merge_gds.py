# ============================================================================
# merge_gds.py
# DEF streamed to GDS with the cells' own layouts
# ============================================================================
#
# Run as: klayout -zz -r flow/lib/merge_gds.py -rd def_file=D -rd out_file=G
#           -rd lef_list="L ..." -rd gds_list="G ..." -rd layer_map=M
#           -rd top_cell=T [-rd skip_known=1]

import pya

lef_files = lef_list.split()
gds_files = gds_list.split()

# Routes, pins and labels by the kit's layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
# Cells stay empty until the kit's own layouts fill them.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

design = layout.cell(top_cell)
if design is None:
    raise RuntimeError(f"merge_gds: no cell {top_cell} in {def_file}")

# Cell layouts. With skip_known=1 a cell that an earlier file has laid
# out already keeps that layout, so that a hardened block's GDS, which
# carries the kit's cells too, adds none of their shapes twice.
cell_options = pya.LoadLayoutOptions()
if globals().get("skip_known", "0") == "1":
    cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, cell_options)

# Every cell that the design places must now have a layout. Cells deeper
# down are the kit's own and may be empty.
empty = []
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
if empty:
    raise RuntimeError(f"merge_gds: {len(empty)} cells without a layout, first {sorted(empty)[:5]}")

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.delete_cell_rec(cell.cell_index())

layout.write(out_file)
print(f"merge_gds: {top_cell} written to {out_file}, {len(list(design.called_cells()))} cells")
