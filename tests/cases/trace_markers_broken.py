# ============================================================================
# trace_markers_broken.py
# Hand-off GDS with shapes removed at two markers
# ============================================================================
#
# Run as: $PYTHON_EXE tests/cases/trace_markers_broken.py --gds G --bank-cell C
#           --reports DIR [DIR ...] --out DIR

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {"M1": 8, "M2": 10, "M3": 30, "M4": 50, "M5": 67}

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--bank-cell", required=True)
parser.add_argument("--reports", required=True, nargs="+")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
bank = layout.cell(arguments.bank_cell)
copies = [instance for instance in top.each_inst() if instance.cell_index == bank.cell_index()]

# First space marker and first area marker of the reports
chosen = {}
for folder in arguments.reports:
    for report in sorted(glob.glob(os.path.join(folder, "*.lyrdb"))):
        for item in ElementTree.parse(report).getroot().find("items"):
            rule = item.findtext("category", "").strip("'")
            kind = rule[-1:]
            if rule[:2] in METAL_LAYERS and kind in "bd" and kind not in chosen:
                text = item.find("values")[0].text
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[1])]
                chosen[kind] = (rule, db.DBox(min(numbers[0::2]), min(numbers[1::2]),
                                              max(numbers[0::2]), max(numbers[1::2])))
if set(chosen) != {"b", "d"}:
    print(f"trace_markers_broken: FAIL the reports lack a space or an area marker ({sorted(chosen)})")
    sys.exit(1)

# The bank's own shapes of that layer over the marker go, in every copy.
places = []
for kind, (rule, box) in sorted(chosen.items()):
    copy = next((instance for instance in copies if instance.dbbox().contains(box.center())), None)
    if copy is None:
        print(f"trace_markers_broken: FAIL {rule} at {box} is inside no copy")
        sys.exit(1)
    bank_box = box.transformed(copy.dcplx_trans.inverted()).to_itype(layout.dbu)
    shapes = bank.shapes(layout.layer(METAL_LAYERS[rule[:2]], 0))
    removed = [shape for shape in shapes.each_overlapping(bank_box)]
    if not removed:
        print(f"trace_markers_broken: FAIL the bank draws no {rule[:2]} shape of its own at {rule} {box}")
        sys.exit(1)
    for shape in removed:
        print(f"trace_markers_broken: {rule} at {box.left:.3f},{box.bottom:.3f} loses {shape.dbbox()} of {bank.name}")
        shapes.erase(shape)
    places.append(f"{box.left:.3f},{box.bottom:.3f}")

layout.write(os.path.join(arguments.out, "removed.gds"))
with open(os.path.join(arguments.out, "removed.places"), "w") as saved:
    saved.write("\n".join(places) + "\n")

# A report of one marker outside every copy, read from the hand-off GDS
outside = os.path.join(arguments.out, "outside")
os.makedirs(outside, exist_ok=True)
with open(os.path.join(outside, "outside.lyrdb"), "w") as report:
    report.write("<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<report-database>\n <items>\n  <item>\n"
                 "   <category>'M2.d'</category>\n   <cell>kittiwake_mfe</cell>\n   <values>\n"
                 "    <value>polygon: (1,1;1,1.2;1.2,1.2;1.2,1)</value>\n   </values>\n  </item>\n"
                 " </items>\n</report-database>\n")
with open(os.path.join(outside, "outside.log.cmd"), "w") as command:
    command.write(f"klayout -b -rd input={arguments.gds}\n")
print(f"trace_markers_broken: wrote {os.path.join(arguments.out, 'removed.gds')} and {outside}")
