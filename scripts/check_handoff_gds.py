# ============================================================================
# check_handoff_gds.py
# Hand-off GDS holds its level and the merged bank
# ============================================================================
#
# Run as: klayout -zz -r scripts/check_handoff_gds.py -rd gds_file=G
#           -rd top_cell=T [-rd block_gds=B -rd block_cell=C]
#           [-rd lef_file=L -rd fill_layers="Metal1,..."]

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

# A filled level carries fill on each listed layer, and its abstract
# obstructs each of them over the whole outline, so that no fill of the
# level above enters it.
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}
fill_names = [name.strip() for name in globals().get("fill_layers", "").split(",") if name.strip()]
design = layout.cell(top_cell)
if fill_names and design is not None:
    for name in fill_names:
        index = layout.find_layer(FILL_LAYERS[name], 22)
        if index is None or design.shapes(index).is_empty():
            failures.append(f"no {name} fill in {top_cell}")
    size, obstructed, layer = None, {}, None
    with open(lef_file) as lef:
        words_seen = [line.split() for line in lef]
    inside = False
    for words in words_seen:
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            inside = False
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT":
            obstructed.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if size is None:
        failures.append(f"{lef_file} gives no SIZE")
    else:
        for name in fill_names:
            whole = any(x1 <= 0 and y1 <= 0 and x2 >= size[0] and y2 >= size[1]
                        for x1, y1, x2, y2 in obstructed.get(name, []))
            if not whole:
                failures.append(f"{lef_file} leaves {name} open inside the outline")
    if not failures:
        print(f"check_handoff_gds: fill on {', '.join(fill_names)}, each obstructed over {size[0]} x {size[1]} um")

for failure in failures:
    print(f"check_handoff_gds: FAIL {gds_file}: {failure}")
if failures:
    sys.exit(1)
print(f"check_handoff_gds: PASS {gds_file}")
