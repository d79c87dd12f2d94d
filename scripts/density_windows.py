# ============================================================================
# density_windows.py
# Lowest and highest window density of each layer
# ============================================================================
#
# Run as: klayout -zz -r scripts/density_windows.py -rd gds_file=G -rd top_cell=T
#           -rd out_file=F [-rd threads=4]
#
# The layout is measured in tiles of 100 um from the lower left corner of
# its extent. A window is 8 by 8 tiles, stepping 4 tiles as the kit's
# 800 um windows step 400 um, and the last row and column of windows end on
# the upper and right edges. Partial tiles at those edges make the edge
# windows up to 100 um narrower than the kit's.

import sys

import pya

LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], None),
    ("GatPoly", [(5, 0), (5, 22)], None),
    ("Metal1", [(8, 0), (8, 22)], (8, 24)),
    ("Metal2", [(10, 0), (10, 22)], (10, 24)),
    ("Metal3", [(30, 0), (30, 22)], (30, 24)),
    ("Metal4", [(50, 0), (50, 22)], (50, 24)),
    ("Metal5", [(67, 0), (67, 22)], (67, 24)),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24)),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24)),
]
TILE_UM = 100.0
WINDOW_TILES, STEP_TILES = 8, 4

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_cell)
if top is None:
    print(f"density_windows: FAIL no cell {top_cell} in {gds_file}")
    sys.exit(1)
dbu = layout.dbu
chip = top.bbox()
threads = int(globals().get("threads", "4"))


class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = (value, (tile & chip).area())


def tile_areas(pairs, slit):
    process = pya.TilingProcessor()
    process.frame = pya.DBox.from_ibox(chip) * dbu
    process.dbu = dbu
    process.tile_size(TILE_UM, TILE_UM)
    process.tile_origin(chip.left * dbu, chip.bottom * dbu)
    process.threads = threads
    names = []
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            name = f"l{len(names)}"
            process.input(name, layout, top.cell_index(), index)
            names.append(name)
    expression = " + ".join(names) if names else "Region.new"
    if slit is not None and layout.find_layer(*slit) is not None:
        process.input("slit", layout, top.cell_index(), layout.find_layer(*slit))
        expression = f"({expression}) - slit"
    receiver = Areas()
    process.output("areas", receiver)
    process.queue(f"_output(areas, (({expression}) & _tile).merged.area)")
    process.execute("density")
    return receiver.values


columns = max(1, -(-chip.width() // int(round(TILE_UM / dbu))))
rows = max(1, -(-chip.height() // int(round(TILE_UM / dbu))))


def starts(count):
    if count <= WINDOW_TILES:
        return [0]
    positions = list(range(0, count - WINDOW_TILES + 1, STEP_TILES))
    if positions[-1] + WINDOW_TILES < count:
        positions.append(count - WINDOW_TILES)
    return positions


lines = [f"{'layer':<10} {'global':>7} {'lowest':>7} {'highest':>8}  lowest window (um)", "-" * 72]
for name, pairs, slit in LAYERS:
    values = tile_areas(pairs, slit)
    if len(values) != columns * rows:
        print(f"density_windows: FAIL {name} gave {len(values)} tiles of {columns * rows}")
        sys.exit(1)
    total = sum(material for material, _ in values.values()) / sum(area for _, area in values.values())
    figures = []
    for x in starts(columns):
        for y in starts(rows):
            material = area = 0
            for ix in range(x, min(columns, x + WINDOW_TILES)):
                for iy in range(y, min(rows, y + WINDOW_TILES)):
                    material += values[(ix, iy)][0]
                    area += values[(ix, iy)][1]
            figures.append((material / area, x, y))
    lowest = min(figures)
    highest = max(figures)
    x1 = chip.left * dbu + lowest[1] * TILE_UM
    y1 = chip.bottom * dbu + lowest[2] * TILE_UM
    lines.append(f"{name:<10} {100 * total:6.1f}% {100 * lowest[0]:6.1f}% {100 * highest[0]:7.1f}%  "
                 f"({x1:.0f},{y1:.0f}) +{WINDOW_TILES * TILE_UM:.0f}")

with open(out_file, "w") as out:
    out.write(f"# {gds_file}, cell {top_cell}, windows of {WINDOW_TILES * TILE_UM:.0f} um "
              f"stepping {STEP_TILES * TILE_UM:.0f} um on {TILE_UM:.0f} um tiles\n")
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"density_windows: written to {out_file}")
