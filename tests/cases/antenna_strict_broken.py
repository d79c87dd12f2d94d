# ============================================================================
# antenna_strict_broken.py
# Gate on a long Metal1 wire, diode only above
# ============================================================================

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")

def box(layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

ACTIV, GATPOLY, CONT = (1, 0), (5, 0), (6, 0)
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)

# Transistor gate of 0.13 x 1.0 um with its poly contact
box(ACTIV, 0.0, 0.0, 1.0, 1.0)
box(GATPOLY, 0.435, -0.5, 0.565, 2.0)
box(GATPOLY, 0.3, 1.5, 0.7, 2.0)
box(CONT, 0.41, 1.66, 0.59, 1.84)
box(METAL1, 0.3, 1.55, 0.7, 1.95)

# Metal1 wire of 200 um2 on the gate, over 3,000 times the gate area
box(METAL1, 0.3, 1.55, 200.7, 2.55)

# Diode that reaches the wire through Metal2 alone, which the stock deck
# counts as protection at Metal1 too
box(ACTIV, 210.0, 0.0, 211.0, 1.0)
box(CONT, 210.41, 0.41, 210.59, 0.59)
box(METAL1, 210.3, 0.3, 210.7, 0.7)
box(VIA1, 210.4, 0.4, 210.6, 0.6)
box(METAL2, 200.0, 0.3, 210.7, 2.45)
box(VIA1, 200.4, 1.95, 200.6, 2.15)

layout.write(out_file)
