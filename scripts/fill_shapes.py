# ============================================================================
# fill_shapes.py
# Metal fill boxes of a filled GDS, by layer
# ============================================================================
#
# Run as: klayout -zz -r scripts/fill_shapes.py -rd gds_file=G -rd top_cell=T
#           -rd out_file=F

import sys

import pya

# Layer numbers of the kit's layer map, with the spacing that the fill
# keeps from drawn metal (datatype 0)
FILL_DATATYPE = 22
DRAWN_DATATYPE = 0
LAYERS = [
    ("Metal1", 8, 0.42),
    ("Metal2", 10, 0.42),
    ("Metal3", 30, 0.42),
    ("Metal4", 50, 0.42),
    ("Metal5", 67, 0.42),
    ("TopMetal1", 126, 3.0),
    ("TopMetal2", 134, 3.0),
]


def stop(message):
    print(f"fill_shapes: FAIL {message}")
    sys.stdout.flush()
    sys.exit(2)


layout = pya.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    stop(f"{gds_file}: {error}")

design = layout.cell(top_cell)
if design is None:
    stop(f"{gds_file} has no cell {top_cell}")

# Boxes in microns
total = 0
with open(out_file, "w") as stream:
    for name, number, spacing in LAYERS:
        index = layout.find_layer(number, FILL_DATATYPE)
        count = 0
        area = 0.0
        near = 0
        if index is not None:
            # Each box stays as drawn. Merging would join touching fill
            # shapes into polygons that the database holds only as boxes.
            region = pya.Region(design.begin_shapes_rec(index))
            for polygon in region.each():
                pieces = [polygon]
                if not polygon.is_box():
                    pieces = list(pya.Region(polygon).decompose_trapezoids_to_region().each())
                for piece in pieces:
                    if not piece.is_box():
                        stop(f"{name} fill shape at {polygon.bbox()} is not Manhattan")
                    box = piece.bbox().to_dtype(layout.dbu)
                    stream.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                    count += 1
                    area += box.area()

            # Places where fill comes closer to drawn metal than its spacing
            drawn = layout.find_layer(number, DRAWN_DATATYPE)
            if drawn is not None:
                metal = pya.Region(design.begin_shapes_rec(drawn))
                near = region.separation_check(metal, int(round(spacing / layout.dbu))).count()
        total += count
        print(f"fill_shapes: {name} {number}/{FILL_DATATYPE} {count} boxes {area:.0f} um2, "
              f"{near} places nearer than {spacing} um to drawn metal")

if total == 0:
    stop(f"{gds_file} holds no fill on datatype {FILL_DATATYPE} of any metal layer")
print(f"fill_shapes: {total} boxes written to {out_file}")
