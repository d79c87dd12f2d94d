#!/usr/bin/env python3
# ============================================================================
# layout_digest_broken.py
# Redated GDS copy, and one with a shape moved
# ============================================================================
#
# Run as: $PYTHON_EXE tests/cases/layout_digest_broken.py GDS CELL OUT_DIR
#
# Writes OUT_DIR/redated.gds, the same stream with every BGNLIB and BGNSTR
# date set to 1 January 2001, and OUT_DIR/moved.gds, which also has the
# first boundary of CELL moved 0.1 um east. The edits are made in place on
# the bytes, so that nothing else in the stream changes.

import os
import struct
import sys

BGNLIB, BGNSTR, ENDLIB, STRNAME = 0x01, 0x05, 0x04, 0x06
BOUNDARY, LAYER, XY = 0x08, 0x0D, 0x10
SHIFT_DBU = 100

source, cell_name, out_dir = sys.argv[1:4]
with open(source, "rb") as stream:
    data = bytearray(stream.read())

# Dates of a rebuild
date = struct.pack(">6H", 2001, 1, 1, 0, 0, 0) * 2
offset = 0
structure = None
moved = None
in_boundary = False
while True:
    length, kind = struct.unpack_from(">HB", data, offset)
    if kind in (BGNLIB, BGNSTR):
        data[offset + 4:offset + 28] = date
    elif kind == STRNAME:
        structure = bytes(data[offset + 4:offset + length]).rstrip(b"\0").decode()
    elif kind == BOUNDARY:
        in_boundary = moved is None and structure == cell_name
    elif kind == LAYER and in_boundary:
        layer = struct.unpack_from(">h", data, offset + 4)[0]
    elif kind == XY and in_boundary:
        moved = (layer, offset)
        in_boundary = False
    elif kind == ENDLIB:
        break
    offset += length

if moved is None:
    print(f"layout_digest_broken: FAIL no boundary in cell {cell_name} of {source}")
    sys.exit(1)

os.makedirs(out_dir, exist_ok=True)
with open(os.path.join(out_dir, "redated.gds"), "wb") as stream:
    stream.write(data)

# Shape moved east
layer, offset = moved
length = struct.unpack_from(">H", data, offset)[0]
for point in range(offset + 4, offset + length, 8):
    x = struct.unpack_from(">i", data, point)[0]
    struct.pack_into(">i", data, point, x + SHIFT_DBU)
with open(os.path.join(out_dir, "moved.gds"), "wb") as stream:
    stream.write(data)
print(f"layout_digest_broken: boundary on layer {layer} of cell {cell_name} at byte {offset} moved by "
      f"{SHIFT_DBU} database units")
