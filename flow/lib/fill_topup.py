# ============================================================================
# fill_topup.py
# Second fill pass at the kit's rule spacings
# ============================================================================
#
# Run as: klayout -zz -r flow/lib/fill_topup.py -rd in_file=G -rd out_file=G
#           -rd top_cell=T -rd layers="Activ,Metal1,..." [-rd metal_space_um=0.6]
#
# The kit's generator keeps 1.5 to 2 um from metal and fills active area
# with one pattern only, which leaves every layer of a routed block under
# its global density minimum. This pass fills what it left, inside the
# seal-ring opening of the scratch copy, with squares on a pitch that
# keeps an open area under the layer's density maximum.

import sys

import pya

EDGE_SEAL = (39, 0)
FILL, NO_FILL, SLIT = 22, 23, 24

# Fill shapes (width, height) on their pitches (um), largest first. Bars
# along a metal's routing direction take the slots between its wires.
SQUARES = [(4.0, 4.0, 4.42, 4.42), (2.0, 2.0, 2.42, 2.42), (1.0, 1.0, 1.42, 1.42)]
HORIZONTAL = [(4.58, 2.0, 5.0, 2.42), (4.58, 1.5, 5.0, 1.92), (4.58, 1.0, 5.0, 1.42), (2.58, 1.0, 3.0, 1.42)]
VERTICAL = [(height, width, y_pitch, x_pitch) for width, height, x_pitch, y_pitch in HORIZONTAL]
TOP_METAL = [(9.0, 10.0, 12.0, 13.0), (5.0, 10.0, 8.0, 13.0)]
PATTERNS = {"Activ": SQUARES,
            "Metal1": SQUARES[:2] + HORIZONTAL + SQUARES[2:], "Metal2": SQUARES[:2] + VERTICAL + SQUARES[2:],
            "Metal3": SQUARES[:2] + HORIZONTAL + SQUARES[2:], "Metal4": SQUARES[:2] + VERTICAL + SQUARES[2:],
            "Metal5": SQUARES[:2] + HORIZONTAL + SQUARES[2:], "TopMetal1": TOP_METAL, "TopMetal2": TOP_METAL}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

metal_space_um = float(globals().get("metal_space_um", "0.6"))

layout = pya.Layout()
layout.read(in_file)
top = layout.cell(top_cell)
if top is None:
    print(f"fill_topup: FAIL no cell {top_cell} in {in_file}")
    sys.exit(1)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    return pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()


ring = shapes(*EDGE_SEAL)
opening = (pya.Region(ring.bbox()) - ring).merged()
if opening.is_empty():
    print(f"fill_topup: FAIL no seal-ring opening in {in_file}")
    sys.exit(1)
trans_layer = shapes(26, 0)
no_metal_fill = shapes(160, 0)


def fill(free, number, name):
    remaining = free
    for width, height, x_pitch, y_pitch in PATTERNS[name]:
        if remaining.is_empty():
            break
        cell = layout.create_cell(f"TOPUP_{name}_{int(width * 100)}x{int(height * 100)}_FILL_CELL")
        x_margin, y_margin = (x_pitch - width) / 2, (y_pitch - height) / 2
        cell.shapes(layout.layer(number, FILL)).insert(
            pya.Box(um(x_margin), um(y_margin), um(x_margin + width), um(y_margin + height)))
        footprint = pya.Box(0, 0, um(x_pitch), um(y_pitch))
        left = pya.Region()
        top.fill_region_multi(remaining, cell.cell_index(), footprint, pya.Vector(um(x_pitch), 0),
                              pya.Vector(0, um(y_pitch)), pya.Vector(um(0.01), um(0.01)), left, pya.Box())
        remaining = left
        snap_to_grid(cell)


# The fill centres each array in its area, off the kit's 5 nm drawing grid.
# Each array moves to the nearest grid point, within the 10 nm that the
# spacings and the margin between arrays keep beyond the rules.
def snap_to_grid(cell):
    grid = um(0.005)
    for inst in list(top.each_inst()):
        if inst.cell_index != cell.cell_index():
            continue
        trans = inst.trans
        x = int(round(trans.disp.x / grid)) * grid
        y = int(round(trans.disp.y / grid)) * grid
        inst.trans = pya.Trans(trans.rot, trans.is_mirror(), x, y)


def drop_kit_fill(number):
    top.shapes(layout.layer(number, FILL)).clear()
    for inst in list(top.each_inst()):
        if inst.cell.name.endswith("_FILL_CELL") and not inst.cell.name.startswith("TOPUP_") and \
                not inst.cell.shapes(layout.layer(number, FILL)).is_empty():
            inst.delete()


replaced = [entry.strip() for entry in globals().get("replace", "").split(",") if entry.strip()]
summary = []
for name in [entry.strip() for entry in layers.split(",") if entry.strip()]:
    if name == "Activ":
        # Spacings of the active fill rules AFil.b to AFil.i, plus the
        # footprint's own margin inside the free area
        activ = shapes(1, 0) + shapes(1, 20) + shapes(1, 22)
        avoid = activ.sized(um(0.42)) + (shapes(5, 0) + shapes(5, 22) + shapes(6, 0)).sized(um(1.1)) \
            + shapes(31, 0).sized(um(1.0)) + shapes(32, 0).sized(um(1.0)) + trans_layer.sized(um(1.0)) \
            + shapes(46, 21).sized(um(1.5)) + shapes(1, NO_FILL)
        number = 1
    elif name in METALS:
        number = METALS[name]
        if name in replaced:
            drop_kit_fill(number)
        metal = shapes(number, 0) + shapes(number, 2)
        avoid = metal.sized(um(metal_space_um)) + shapes(number, FILL).sized(um(0.42)) \
            + trans_layer.sized(um(1.0)) + shapes(number, NO_FILL) + shapes(number, SLIT) + no_metal_fill
    elif name in TOP_METALS:
        # The kit's columns sit on a fixed grid, so between wide straps they
        # can be replaced by wider pieces placed to fit each gap.
        number = TOP_METALS[name]
        if name in replaced:
            drop_kit_fill(number)
        metal = shapes(number, 0) + shapes(number, 2)
        avoid = metal.sized(um(1.51)) + trans_layer.sized(um(3.41)) + shapes(number, NO_FILL) \
            + shapes(number, SLIT) + no_metal_fill
    else:
        print(f"fill_topup: FAIL layer {name} has no second pass")
        sys.exit(1)
    free = (opening - avoid).merged()
    before = shapes(number, FILL).area()
    fill(free, number, name)
    added = shapes(number, FILL).area() - before
    summary.append(f"{name} +{added * dbu * dbu:.0f} um2")

layout.write(out_file)
print("fill_topup: " + ", ".join(summary))
