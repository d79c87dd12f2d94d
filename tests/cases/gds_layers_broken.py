#!/usr/bin/env python3
# ============================================================================
# gds_layers_broken.py
# Top GDS copy with Metal2 added, Metal3 fill removed
# ============================================================================
#
# Run as: $PYTHON_EXE tests/cases/gds_layers_broken.py GDS CELL OUT_GDS
#
# A 1 um square of Metal2 (10/0) goes into CELL where no Metal2 lies under
# it, and the first Metal3 fill shape (30/22) of CELL itself is deleted.
# Every other layer is written back as it was read.

import sys

import klayout.db as db

METAL2, METAL3_FILL = (10, 0), (30, 22)
SQUARE_UM = 1.0
STEP_UM = 5.0

source, cell_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(cell_name)
if cell is None:
    print(f"gds_layers_broken: FAIL no cell {cell_name} in {source}")
    sys.exit(1)

# Added Metal2 square, stepped along the die's lower edge until it is clear
metal2 = layout.find_layer(*METAL2)
square = db.DBox(0, 0, SQUARE_UM, SQUARE_UM).moved(cell.dbbox().left + 2 * STEP_UM, cell.dbbox().bottom + 2 * STEP_UM)
while not cell.begin_shapes_rec_touching(metal2, square).at_end():
    square = square.moved(STEP_UM, 0)
    if square.right > cell.dbbox().right:
        print("gds_layers_broken: FAIL no clear place for the Metal2 square")
        sys.exit(1)
cell.shapes(metal2).insert(square)

# Removed Metal3 fill shape
fill = layout.find_layer(*METAL3_FILL)
shape = next(cell.shapes(fill).each(), None) if fill is not None else None
if shape is None:
    print(f"gds_layers_broken: FAIL cell {cell_name} holds no Metal3 fill of its own")
    sys.exit(1)
removed = shape.dbbox()
removed_area = shape.darea()
cell.shapes(fill).erase(shape)

layout.write(target)
print(f"gds_layers_broken: Metal2 square of {SQUARE_UM * SQUARE_UM:.4f} um2 added at {square}")
print(f"gds_layers_broken: Metal3 fill of {removed_area:.4f} um2 removed at {removed}")
