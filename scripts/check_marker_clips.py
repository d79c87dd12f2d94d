# ============================================================================
# check_marker_clips.py
# Kit deck on marker clips, hand-off against deck input
# ============================================================================
#
# Run as: $PYTHON_EXE scripts/check_marker_clips.py MARKERS_JSON CLIP_RUN_FOLDER
#
# Each clip of markers.json has been run through the kit's deck into
# CLIP_RUN_FOLDER/<clip name>. The hand-off clip must give no marker of a
# traced rule at its place, and a deck input's clip must give each of its
# markers back, which shows that the deck finds them where the shapes lack.
# Markers within 1.5 um of a window's cut edge come from the cut and are
# only counted.

import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EDGE_UM = 1.5


def boxes_of(value):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
    return min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])


def touches(first, second, slack=0.0005):
    return (first[0] <= second[2] + slack and second[0] <= first[2] + slack
            and first[1] <= second[3] + slack and second[1] <= first[3] + slack)


def read_report(folder):
    reports = glob.glob(os.path.join(folder, "*_full.lyrdb"))
    if len(reports) != 1:
        raise RuntimeError(f"{folder} holds {len(reports)} merged deck reports, expected 1")
    root = ElementTree.parse(reports[0]).getroot()
    rules = {category.findtext("name") for category in root.iter("category")}
    found = []
    for item in root.find("items"):
        rule = item.findtext("category", "").strip("'")
        for value in item.find("values"):
            if ":" in (value.text or ""):
                found.append((rule, boxes_of(value.text)))
    return reports[0], rules, found


def main():
    markers_file, run_folder = sys.argv[1], sys.argv[2]
    saved = json.load(open(markers_file))
    windows = db.Region()
    for marker in saved["markers"]:
        windows.insert(db.DBox(*marker["box"]).enlarged(saved["margin"], saved["margin"]).to_itype(0.001))
    inner = windows.merged().sized(-int(EDGE_UM * 1000))
    failures, lines = [], []
    for name, clip in sorted(saved["clips"].items()):
        try:
            report, rules, found = read_report(os.path.join(run_folder, name))
        except (RuntimeError, ElementTree.ParseError, OSError) as error:
            failures.append(f"{name}: {error}")
            continue
        for marker in saved["markers"]:
            if name != "handoff" and clip["source"] not in marker["decks"]:
                continue
            if marker["rule"] not in rules:
                failures.append(f"{name}: the deck ran no rule {marker['rule']}")
                continue
            same = [box for rule, box in found if rule == marker["rule"] and touches(box, marker["box"])]
            other = sorted({rule for rule, box in found if rule != marker["rule"] and touches(box, marker["box"])})
            seen = f"{len(same)} {marker['rule']}" + (f", also {' '.join(other)}" if other else "")
            lines.append(f"check_marker_clips: {name:8} {marker['label']} {marker['rule']:5} {marker['copy']:8} {seen}")
            if name == "handoff" and same:
                failures.append(f"{name}: the kit's deck finds {marker['rule']} at marker {marker['label']} in the hand-off GDS")
            if name != "handoff" and not same:
                failures.append(f"{name}: the kit's deck does not give marker {marker['label']} back on the deck input")
        interior = [rule for rule, box in found
                    if not db.Region(db.DBox(*box).to_itype(0.001)).inside(inner).is_empty()]
        lines.append(f"check_marker_clips: {name:8} {len(found)} markers in the clip, {len(interior)} of them "
                     f"over {EDGE_UM} um inside its windows, {report}")
        if name == "handoff" and interior:
            failures.append(f"{name}: {len(interior)} markers inside the windows ({' '.join(sorted(set(interior)))})")
    print("\n".join(lines))
    for failure in failures:
        print(f"check_marker_clips: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_marker_clips: PASS the kit's deck finds no traced marker in the hand-off GDS "
          "and finds each one in the deck input")


if __name__ == "__main__":
    main()
