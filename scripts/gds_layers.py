#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Layer by layer XOR of two GDS files
# ============================================================================
#
# Run as: $PYTHON_EXE scripts/gds_layers.py START_GDS END_GDS [--top CELL]
#           [--csv FILE] [--jobs 4]
#
# Every layer and datatype of either file is flattened from its top cell
# and compared, polygons by XOR and texts by string and place, both in
# deep mode so that the four bank copies are worked once. Exits 1 when a
# file or a layer could not be compared, and 0 otherwise, changed or not.

import argparse
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

FILL_DATATYPE = 22
KIT_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SIDES = []
COLUMNS = ["layer", "source", "kind", "status", "xor_area_um2", "xor_polygons", "texts_changed"]


class CompareError(Exception):
    pass


def kit_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and entry.findtext("name"):
            names[int(match.group(1)), int(match.group(2))] = entry.findtext("name")
    if not names:
        raise CompareError(f"{path}: no layer names")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: not read ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path}: {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


# Texts become unit boxes that carry their string, so that a text moved or
# renamed is left over by a NOT with the same-properties constraint.
def compare_layer(key):
    store = db.DeepShapeStore()
    polygons = []
    texts = []
    try:
        for layout, top in SIDES:
            index = layout.find_layer(*key)
            if index is None:
                polygons.append(db.Region())
                texts.append(db.Region())
                continue
            polygons.append(db.Region(top.begin_shapes_rec(index), store))
            texts.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text"))

        difference = polygons[0] ^ polygons[1]
        same = db.Region.SamePropertiesConstraint
        moved = texts[0].not_(texts[1], same) + texts[1].not_(texts[0], same)
        return {"xor_area": difference.area(), "xor_polygons": difference.count(), "texts_changed": moved.count(),
                "has_polygons": not (polygons[0].is_empty() and polygons[1].is_empty())}
    except RuntimeError as error:
        return {"error": str(error)}


def kind_of(key, result):
    if key[1] == FILL_DATATYPE:
        return "fill"
    if key[1] == 0 and result["has_polygons"]:
        return "drawn"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("end_gds")
    parser.add_argument("--top", help="top cell of both files, the single top cell by default")
    parser.add_argument("--csv", help="table to write as CSV")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_PROPERTIES))
    arguments = parser.parse_args()
    began = time.time()

    global SIDES
    try:
        names = kit_names(arguments.layer_properties)
        SIDES = sides = [read_layout(path, arguments.top) for path in (arguments.start_gds, arguments.end_gds)]
    except (OSError, ElementTree.ParseError, CompareError) as error:
        print(f"gds_layers: FAIL {error}")
        return 1
    if abs(sides[0][0].dbu - sides[1][0].dbu) > 1e-12:
        print(f"gds_layers: FAIL database units differ ({sides[0][0].dbu} and {sides[1][0].dbu} um)")
        return 1
    dbu = sides[0][0].dbu

    # Layers of either file
    keys = set()
    for layout, _ in sides:
        for info in layout.layer_infos():
            keys.add((info.layer, info.datatype))

    # One worker a layer, forked after the reads so that each shares both
    # layouts. A worker that dies takes the whole run down with it.
    context = multiprocessing.get_context("fork")
    try:
        with ProcessPoolExecutor(arguments.jobs, mp_context=context) as pool:
            results = list(pool.map(compare_layer, sorted(keys)))
    except BrokenProcessPool:
        print("gds_layers: FAIL a worker ended before its layer was compared")
        return 1

    rows = []
    failed = []
    for key, result in zip(sorted(keys), results):
        row = {"layer": names.get(key, "-"), "source": f"{key[0]}/{key[1]}"}
        if "error" in result:
            failed.append(f"{row['source']}: {result['error']}")
            rows.append(dict(row, kind="-", status="error", xor_area_um2="-", xor_polygons="-", texts_changed="-"))
            continue
        changed = result["xor_polygons"] or result["texts_changed"]
        rows.append(dict(row, kind=kind_of(key, result), status="changed" if changed else "same",
                         xor_area_um2=f"{result['xor_area'] * dbu * dbu:.4f}",
                         xor_polygons=result["xor_polygons"], texts_changed=result["texts_changed"]))

    # Table
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=COLUMNS)
            writer.writeheader()
            writer.writerows(rows)
    widths = [max(len(str(row[column])) for row in rows + [dict(zip(COLUMNS, COLUMNS))]) for column in COLUMNS]
    for row in [dict(zip(COLUMNS, COLUMNS))] + rows:
        print("  ".join(str(row[column]).ljust(width) for column, width in zip(COLUMNS, widths)).rstrip())

    # A mask is a drawn layer with its fill.
    masks = sorted({row["layer"].split(".")[0] for row in rows
                    if row["status"] == "changed" and row["kind"] in ("drawn", "fill")})
    others = [row["source"] for row in rows if row["status"] == "changed" and row["kind"] == "other"]
    print(f"gds_layers: masks changed: {', '.join(masks) or 'none'}")
    print(f"gds_layers: other layers changed: {', '.join(others) or 'none'}")
    print(f"gds_layers: {sum(row['status'] == 'same' for row in rows)} same, "
          f"{sum(row['status'] == 'changed' for row in rows)} changed, {len(failed)} not compared "
          f"in {time.time() - began:.0f} s")
    for message in failed:
        print(f"gds_layers: FAIL {message}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
