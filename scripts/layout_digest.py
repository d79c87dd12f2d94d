#!/usr/bin/env python3
# ============================================================================
# layout_digest.py
# Digests of GDS and DEF files without their dates
# ============================================================================
#
# Run as: $PYTHON_EXE scripts/layout_digest.py FILE [FILE ...]
#
# Prints one line a file, the SHA-256 digest and the path, as sha256sum
# does. A GDS is hashed with the dates of its BGNLIB and BGNSTR records set
# to zero, and a DEF without the comment lines ahead of its DESIGN statement,
# where a writer may put its date. Every other byte counts.

import hashlib
import struct
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04


class LayoutError(Exception):
    pass


def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    view = memoryview(data)
    digest = hashlib.sha256()

    # Walk the records and leave out the date fields
    offset = 0
    done = 0
    while True:
        if offset + 4 > len(data):
            raise LayoutError(f"stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise LayoutError(f"record of length {length} at byte {offset}")
        if offset == 0 and kind != HEADER:
            raise LayoutError("not a GDS stream")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise LayoutError(f"date record of length {length} at byte {offset}")
            digest.update(view[done:offset + 4])
            digest.update(bytes(24))
            done = offset + 28
        offset += length
        if kind == ENDLIB:
            break

    # Padding after ENDLIB counts as it stands
    digest.update(view[done:])
    return digest.hexdigest()


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        header = True
        for line in stream:
            if header and line.lstrip().startswith(b"#"):
                continue
            if line.lstrip().startswith(b"DESIGN "):
                header = False
            digest.update(line)
    if header:
        raise LayoutError("no DESIGN statement")
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        print("layout_digest: give one or more GDS or DEF files", file=sys.stderr)
        return 2

    failed = False
    for path in sys.argv[1:]:
        try:
            if path.endswith((".gds", ".gds2", ".gdsii")):
                value = gds_digest(path)
            elif path.endswith(".def"):
                value = def_digest(path)
            else:
                raise LayoutError("neither .gds nor .def")
        except (OSError, LayoutError) as error:
            print(f"layout_digest: FAIL {path}: {error}", file=sys.stderr)
            failed = True
            continue
        print(f"{value}  {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
