# ============================================================================
# trace_markers.py
# Top DRC markers inside bank copies, traced in GDS
# ============================================================================
#
# Run as: $PYTHON_EXE scripts/trace_markers.py --gds G --top T --bank-gds B
#           --bank-cell C --reports DIR [DIR ...] --out DIR [--clip-margin UM]

import argparse
import glob
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = {1: 8, 2: 10, 3: 30, 4: 50, 5: 67}
KIT_RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
NEAR_UM = 2.0


class Untraceable(Exception):
    pass


def rule_of(name, values):
    match = re.fullmatch(r"M([1-5])\.([bd])", name)
    if not match:
        raise Untraceable(f"no tracer for rule {name}")
    level, kind = int(match.group(1)), match.group(2)
    key = f"M1_{kind}" if level == 1 else f"Mn_{kind}"
    if key not in values:
        raise Untraceable(f"the kit's rule table has no {key}")
    return {"name": name, "layer": METAL_LAYERS[level], "kind": "space" if kind == "b" else "area",
            "value": float(values[key])}


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def deck_input(report):
    command = os.path.splitext(report)[0] + ".log.cmd"
    if not os.path.isfile(command):
        raise Untraceable(f"{command} is missing, so the GDS that the deck read is unknown")
    match = re.search(r"-rd input=(\S+)", open(command).read())
    if not match:
        raise Untraceable(f"{command} names no input GDS")
    return match.group(1)


def marker_box(value):
    if not (value or "").startswith(("edge-pair:", "polygon:", "box:")):
        raise Untraceable(f"unread marker value {value!r}")
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
    if len(numbers) < 4 or len(numbers) % 2:
        raise Untraceable(f"unread marker value {value!r}")
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def read_markers(folders):
    markers = {}
    for folder in folders:
        if not os.path.isdir(folder):
            raise Untraceable(f"report folder {folder} is missing")
        reports = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
        if not reports:
            raise Untraceable(f"{folder} holds no .lyrdb report")
        for report in reports:
            try:
                items = ElementTree.parse(report).getroot().find("items")
            except ElementTree.ParseError as error:
                raise Untraceable(f"{report} can't be read: {error}")
            if items is None:
                raise Untraceable(f"{report} has no items section")
            found = list(items)
            source = deck_input(report) if found else None
            for item in found:
                category = item.findtext("category", "").strip("'")
                values = item.find("values")
                if not category or values is None or not len(values):
                    raise Untraceable(f"{report}: an item without rule or place")
                for value in values:
                    key = (category, value.text)
                    entry = markers.setdefault(key, {"rule": category, "value": value.text,
                                                      "box": marker_box(value.text), "reports": []})
                    entry["reports"].append((report, source))
    return list(markers.values())


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def itype(layout, box):
    return box.to_itype(layout.dbu)


def flat_region(layout, cell, layer, box, skip=None):
    index = layout.find_layer(layer, 0)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, cell, index, itype(layout, box), False)
    if skip is not None:
        shapes.unselect_cells([skip])
    return db.Region(shapes)


def window_layers(layout, cell, box, transform=None):
    shapes = {}
    region_box = box if transform is None else box.transformed(transform)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(db.RecursiveShapeIterator(layout, cell, index, itype(layout, region_box), False))
        region = (region & db.Region(itype(layout, region_box))).merged()
        if transform is not None:
            region.transform(transform.inverted().to_itrans(layout.dbu))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    return shapes


def window_differs(first, second):
    layers = sorted(set(first) | set(second))
    return [f"{layer}/{datatype}" for layer, datatype in layers
            if not (first.get((layer, datatype), db.Region()) ^ second.get((layer, datatype), db.Region())).is_empty()]


def measure(layout, cell, rule, box):
    """Returns (violated, text, polygons) for the rule at the box, on the drawn layer, flat."""
    dbu = layout.dbu
    target = itype(layout, box)
    if rule["kind"] == "area":
        window = box.enlarged(NEAR_UM, NEAR_UM)
        for _ in range(12):
            merged = flat_region(layout, cell, rule["layer"], window).merged(True, 0)
            overlapping = list(merged.overlapping(db.Region(target)).each())
            if not overlapping:
                return True, "no drawn shape at the marker", []
            smallest = min(overlapping, key=lambda polygon: polygon.area())
            area = smallest.area() * dbu * dbu
            if area >= rule["value"] - 1e-9:
                return False, f"merged area {area:.4f} um2 >= {rule['value']}", overlapping
            inner = itype(layout, window.enlarged(-0.5, -0.5))
            if inner.contains(smallest.bbox().p1) and inner.contains(smallest.bbox().p2):
                return True, f"merged area {area:.4f} um2 < {rule['value']}", overlapping
            window = (window + smallest.bbox().to_dtype(dbu)).enlarged(1.0, 1.0)
        raise Untraceable(f"the {rule['name']} polygon at {box} did not close within its window")
    window = box.enlarged(NEAR_UM, NEAR_UM)
    merged = flat_region(layout, cell, rule["layer"], window).merged()
    pairs = [pair for pair in merged.space_check(int(round(rule["value"] / dbu))).each()
             if pair.bbox().touches(target)]
    if pairs:
        closest = min(pair.distance() for pair in pairs) * dbu
        return True, f"space {closest:.3f} um < {rule['value']} in {len(pairs)} edge pair(s)", pairs
    return False, f"no space under {rule['value']} um at the marker", []


def shapes_at(layout, cell, box, skip=None, transform=None):
    """Every shape of every layer that touches the box, with the cell that holds it."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, cell, index, itype(layout, box), False)
        if skip is not None:
            shapes.unselect_cells([skip])
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                where = shape.text.transformed(shapes.trans()).to_dtype(layout.dbu)
                text = f"text '{shape.text_string}' at {where.x:.3f},{where.y:.3f}"
            else:
                polygon = shape.polygon
                if polygon is None:
                    shapes.next()
                    continue
                polygon = polygon.transformed(shapes.trans())
                if not polygon.bbox().touches(itype(layout, box)):
                    shapes.next()
                    continue
                shown = polygon.to_dtype(layout.dbu)
                if transform is not None:
                    shown = shown.transformed(transform)
                text = str(shown)
            found.append(f"{info.layer}/{info.datatype}  {shapes.cell().name}  {text}")
            shapes.next()
    return sorted(found)


def deck_missing(handoff, deck, rule, box):
    window = itype(handoff, box.enlarged(0.5, 0.5))
    held = flat_region(handoff, handoff.top_cell(), rule["layer"], box.enlarged(0.5, 0.5)) & db.Region(window)
    read = flat_region(deck, deck.top_cell(), rule["layer"], box.enlarged(0.5, 0.5)) & db.Region(window)
    return [str(polygon.to_dtype(handoff.dbu)) for polygon in (held.merged() - read.merged()).each()]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def load(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Untraceable(f"{what} {path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    return layout


def trace(arguments):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_RULES)
    if not os.path.isfile(kit):
        raise Untraceable(f"the kit's rule table {kit} is missing")
    values = json.load(open(kit))["drc_rules"]

    handoff = load(arguments.gds, "hand-off GDS")
    top = handoff.cell(arguments.top)
    bank = handoff.cell(arguments.bank_cell)
    if top is None or bank is None:
        raise Untraceable(f"{arguments.gds} lacks cell {arguments.top if top is None else arguments.bank_cell}")
    own = load(arguments.bank_gds, "bank GDS")
    own_bank = own.cell(arguments.bank_cell)
    if own_bank is None:
        raise Untraceable(f"{arguments.bank_gds} lacks cell {arguments.bank_cell}")

    copies = []
    for instance in top.each_inst():
        if instance.cell_index == bank.cell_index():
            name = instance.property(1) or f"{arguments.bank_cell}@{instance.dcplx_trans.disp}"
            copies.append({"name": str(name), "trans": instance.dcplx_trans, "box": instance.dbbox()})
    if not copies:
        raise Untraceable(f"{arguments.top} places no {arguments.bank_cell}")
    copies.sort(key=lambda copy: copy["name"])

    markers = read_markers(arguments.reports)
    decks = {}
    rows, details, failures = [], [], []
    for number, marker in enumerate(sorted(markers, key=lambda m: (m["rule"], m["box"].bottom, m["box"].left)), 1):
        label = f"{number:02d}"
        try:
            rule = rule_of(marker["rule"], values)
            box = marker["box"]
            inside = [copy for copy in copies if copy["box"].contains(box.p1) and copy["box"].contains(box.p2)]
            if len(inside) != 1:
                raise Untraceable(f"{marker['rule']} marker at {box} lies inside {len(inside)} copies")
            copy = inside[0]
            to_bank = copy["trans"].inverted()
            bank_box = box.transformed(to_bank)
            near_bank = bank_box.enlarged(NEAR_UM, NEAR_UM)

            # hand-off GDS and the bank's own
            violated, measured, _ = measure(handoff, top, rule, box)
            own_violated, own_measured, _ = measure(own, own_bank, rule, bank_box)
            bank_shapes = shapes_at(handoff, bank, bank_box)
            own_shapes = shapes_at(own, own_bank, bank_box)
            top_shapes = shapes_at(handoff, top, box, skip=bank.cell_index(), transform=to_bank)
            same_own = not window_differs(window_layers(handoff, bank, near_bank), window_layers(own, own_bank, near_bank))

            # other copies at the same place
            here = window_layers(handoff, top, near_bank, copy["trans"])
            others = []
            for other in copies:
                if other is copy:
                    continue
                other_box = bank_box.transformed(other["trans"])
                other_violated, _, _ = measure(handoff, top, rule, other_box)
                differs = window_differs(here, window_layers(handoff, top, near_bank, other["trans"]))
                others.append((other["name"], other_violated, differs))

            # what the deck read
            deck_notes = []
            for report, source in marker["reports"]:
                if source not in decks:
                    decks[source] = load(source, "deck input")
                deck = decks[source]
                deck_violated, deck_measured, _ = measure(deck, deck.top_cell(), rule, box)
                missing = deck_missing(handoff, deck, rule, box)
                deck_notes.append((report, source, deck_violated, deck_measured, missing))

            if violated:
                verdict = "held"
            elif all(note[2] and note[4] for note in deck_notes):
                verdict = "not held, deck input lacks shapes"
            else:
                verdict = "untraced"
            evidence = [f"hand-off: {measured}",
                        f"bank GDS: {own_measured}{'' if same_own else ', geometry differs'}",
                        f"top shapes: {len(top_shapes)}"]
            evidence.append("copies: " + ", ".join(
                f"{name} {'held' if flag else 'clear'}{'' if not differs else ' (differs on ' + ' '.join(differs) + ')'}"
                for name, flag, differs in others))
            first = deck_notes[0]
            evidence.append(f"deck input: {first[3]}, lacks {len(first[4])} piece(s) of {rule['layer']}/0")
            held_elsewhere = [name for name, flag, _ in others if flag]
            if held_elsewhere:
                failures.append(f"{label} {marker['rule']}: the same place is held in {', '.join(held_elsewhere)}")
            if violated or own_violated:
                failures.append(f"{label} {marker['rule']} in {copy['name']} at {box.left:.3f},{box.bottom:.3f} "
                                f"is held: {measured if violated else own_measured}")
            elif verdict == "untraced":
                failures.append(f"{label} {marker['rule']} in {copy['name']}: the deck input meets the rule here too")
            rows.append((label, marker["rule"], copy["name"], f"{box.left:.3f},{box.bottom:.3f}",
                         f"{bank_box.left:.3f},{bank_box.bottom:.3f}", verdict, "; ".join(evidence)))

            lines = [f"Marker {label}: {marker['rule']} ({rule['kind']} {rule['value']}) in {copy['name']}",
                     f"  marker {marker['value']}",
                     f"  box {box}, in {arguments.bank_cell} coordinates {bank_box} (copy at {copy['trans']})",
                     f"  hand-off GDS, flat, {rule['layer']}/0: {measured}",
                     f"  bank GDS {arguments.bank_gds}: {own_measured}, window "
                     f"{'equal to' if same_own else 'differs from'} the hand-off copy",
                     "  shapes of the bank cell touching the box (bank coordinates):"]
            lines += [f"    {shape}" for shape in bank_shapes]
            if bank_shapes != own_shapes:
                lines.append("  the bank GDS holds other shapes here:")
                lines += [f"    {shape}" for shape in own_shapes]
            lines.append("  shapes drawn by the top touching the box (bank coordinates):")
            lines += [f"    {shape}" for shape in top_shapes] or ["    none"]
            for name, flag, differs in others:
                lines.append(f"  {name}: {'held' if flag else 'clear'}, "
                             f"{'same geometry' if not differs else 'differs on ' + ' '.join(differs)} "
                             f"within {NEAR_UM} um")
            for report, source, deck_violated, deck_measured, missing in deck_notes:
                lines.append(f"  {os.path.basename(report)} read {source}: {deck_measured}")
                lines += [f"    held by the hand-off GDS, absent from it: {piece}" for piece in missing]
            lines.append(f"  verdict: {verdict}")
            details.append("\n".join(lines))
            marker.update(label=label, copy=copy["name"], verdict=verdict)
        except Untraceable as error:
            failures.append(f"{label} {marker['rule']} at {marker['box']}: {error}")
            rows.append((label, marker["rule"], "-", f"{marker['box'].left:.3f},{marker['box'].bottom:.3f}",
                         "-", "untraced", str(error)))
            marker.update(label=label, copy="-", verdict="untraced")
    return markers, rows, details, failures, handoff, decks


def write_clip(layout, boxes, path):
    clip = db.Layout()
    clip.dbu = layout.dbu
    cell = clip.create_cell("marker_clips")
    windows = db.Region()
    for box in boxes:
        windows.insert(itype(layout, box))
    windows.merge()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        for window in windows.each():
            part = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, window.bbox(), False))
            region += part & db.Region(window)
        if not region.is_empty():
            cell.shapes(clip.layer(info.layer, info.datatype)).insert(region)
    clip.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--bank-cell", required=True)
    parser.add_argument("--reports", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clip-margin", type=float, default=6.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        markers, rows, details, failures, handoff, decks = trace(arguments)
    except Untraceable as error:
        print(f"trace_markers: FAIL {error}")
        sys.exit(1)
    if not markers:
        print(f"trace_markers: FAIL no marker in {' '.join(arguments.reports)}")
        sys.exit(1)

    # table and shape listing
    header = ("No", "Rule", "Copy", "Box (top, um)", "Box (bank, um)", "Verdict", "Evidence")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)
    with open(os.path.join(arguments.out, "markers.txt"), "w") as table:
        table.write(f"Generated by scripts/trace_markers.py from {arguments.gds}\n\n")
        table.write(rule_line + "\n")
        table.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        table.write(rule_line + "\n")
        for row in rows:
            table.write("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        table.write(rule_line + "\n")
    with open(os.path.join(arguments.out, "shapes.txt"), "w") as listing:
        listing.write(f"Generated by scripts/trace_markers.py from {arguments.gds}\n\n")
        listing.write("\n\n".join(details) + "\n")

    # clips for the kit's deck
    margin = arguments.clip_margin
    boxes = [marker["box"].enlarged(margin, margin) for marker in markers]
    write_clip(handoff, boxes, os.path.join(arguments.out, "clip_handoff.gds"))
    clips = {"handoff": {"gds": os.path.join(arguments.out, "clip_handoff.gds"), "source": arguments.gds}}
    for number, (source, deck) in enumerate(sorted(decks.items()), 1):
        path = os.path.join(arguments.out, f"clip_deck{number}.gds")
        write_clip(deck, boxes, path)
        clips[f"deck{number}"] = {"gds": path, "source": source}
    with open(os.path.join(arguments.out, "markers.json"), "w") as saved:
        json.dump({"generator": "scripts/trace_markers.py", "clips": clips, "margin": margin,
                   "markers": [{"label": m.get("label"), "rule": m["rule"], "copy": m.get("copy"),
                                "verdict": m.get("verdict"),
                                "box": [m["box"].left, m["box"].bottom, m["box"].right, m["box"].top],
                                "decks": sorted({source for _, source in m["reports"]})}
                               for m in markers]}, saved, indent=1)

    counts = {}
    for row in rows:
        counts[row[5]] = counts.get(row[5], 0) + 1
    for row in rows:
        print(f"trace_markers: {row[0]} {row[1]:5} {row[2]:8} {row[3]:>22}  {row[5]}")
    print(f"trace_markers: {len(rows)} markers, " + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    print(f"trace_markers: table {os.path.join(arguments.out, 'markers.txt')}")
    for failure in failures:
        print(f"trace_markers: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("trace_markers: PASS no marker is held by the hand-off layout")


if __name__ == "__main__":
    main()
