# ============================================================================
# congestion_image.py
# Picture of a global route's congested gcells
# ============================================================================

# The DEF gives the die and the blocks, and the router's congestion report
# the gcell edges over capacity, drawn in red over the outline.

import re

import pya

width_px = 1000

# ----------------------------------------------------------------------------
# Die and blocks from the DEF
# ----------------------------------------------------------------------------
with open(def_file) as stream:
    text = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
blocks = []
for name, x, y in re.findall(r"- (u_bank\d+) \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
    blocks.append((name, int(x) / units, int(y) / units))

# ----------------------------------------------------------------------------
# Congested gcells
# ----------------------------------------------------------------------------
cells = []
with open(report_file) as stream:
    for line in stream:
        found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if found:
            cells.append([float(v) for v in found.groups()])

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
block_layer = layout.layer(2, 0)
cell_layer = layout.layer(3, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))


box(die_layer, *die)
block_width = float(block_width_um)
block_height = float(block_height_um)
for name, x, y in blocks:
    box(block_layer, x, y, x + block_width, y + block_height)
for x1, y1, x2, y2 in cells:
    box(cell_layer, x1, y1, x2, y2)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, fill, frame in ((die_layer, 0xf4f4f4, 0x000000), (block_layer, 0xb8c8e0, 0x40608f),
                           (cell_layer, 0xd01010, 0xd01010)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % layout.get_info(layer).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]).enlarged(20, 20))
height_px = int(width_px * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
view.save_image(png_file, width_px, height_px)
print("congestion: %d gcells drawn" % len(cells))
