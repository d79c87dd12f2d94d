# ============================================================================
# check_handoff_gds.py
# Hand-off GDS holds its level and the merged bank
# ============================================================================
#
# Run as: klayout -zz -r scripts/check_handoff_gds.py -rd gds_file=G
#           -rd top_cell=T [-rd block_gds=B -rd block_cell=C]

import sys

import pya


def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


failures = []
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_cell]:
    failures.append(f"top cells {tops}, expected only {top_cell}")

# The block's copy of a hardened cell must be its own GDS, shape for shape.
block_name = globals().get("block_cell", "")
if block_name:
    own = pya.Layout()
    own.read(block_gds)
    expected = own.cell(block_name)
    found = layout.cell(block_name)
    if expected is None:
        failures.append(f"{block_gds} has no cell {block_name}")
    elif found is None:
        failures.append(f"no cell {block_name}")
    else:
        placed = 0
        if layout.cell(top_cell) is not None:
            placed = sum(1 for inst in layout.cell(top_cell).each_inst() if inst.cell.name == block_name)
        if placed == 0:
            failures.append(f"{top_cell} places no {block_name}")
        if shapes(layout, found) != shapes(own, expected):
            failures.append(f"{block_name} holds {shapes(layout, found)} shapes, its own GDS {shapes(own, expected)}")
        if found.child_cells() != expected.child_cells():
            failures.append(f"{block_name} holds {found.child_cells()} cells, its own GDS {expected.child_cells()}")
        if not failures:
            print(f"check_handoff_gds: {placed} {block_name} placed, {shapes(layout, found)} shapes each")

for failure in failures:
    print(f"check_handoff_gds: FAIL {gds_file}: {failure}")
if failures:
    sys.exit(1)
print(f"check_handoff_gds: PASS {gds_file}")
