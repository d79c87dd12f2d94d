#!/usr/bin/env python3
# ============================================================================
# current_density.py
# Supply grid currents against the technology LEF limits
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.006
MARGIN = 1.0
BUCKET = 50.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path) as lef:
        text = re.sub(r"#[^\n]*", "", lef.read())
    order = []
    kinds = {}
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        kinds[name] = kind.group(1)
        statement = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*;(?:\s*TABLEENTRIES[^;]*;)?)", body)
        if not statement:
            continue
        words = statement.group(1).replace(";", " ").split()
        if len(words) == 1:
            limits[name] = ("value", float(words[0]))
        elif words[0] in ("WIDTH", "CUTAREA") and "TABLEENTRIES" in words:
            split = words.index("TABLEENTRIES")
            keys = [float(w) for w in words[1:split]]
            values = [float(w) for w in words[split + 1:]]
            if len(keys) != len(values) or not keys:
                raise CheckError(f"{path}: DCCURRENTDENSITY table of {name} does not pair up")
            limits[name] = (words[0].lower(), list(zip(keys, values)))
        else:
            raise CheckError(f"{path}: DCCURRENTDENSITY of {name} not understood: {' '.join(words)}")
    return order, kinds, limits


def table_value(table, key):
    # Linear between entries, held at the ends
    if key <= table[0][0]:
        return table[0][1]
    for (k0, v0), (k1, v1) in zip(table, table[1:]):
        if key <= k1:
            return v0 + (v1 - v0) * (key - k0) / (k1 - k0)
    return table[-1][1]


def wire_limit_ma(limit, width):
    kind, data = limit
    density = data if kind == "value" else table_value(data, width)
    return density * width


# Cut layers: the kit gives mA per cut, as its process specification states
# for every via (Maximum Current Densities); a CUTAREA table is read as such.
def cut_limit_ma(limit, cut_area):
    kind, data = limit
    if kind == "value":
        return data
    if kind == "cutarea":
        return table_value(data, cut_area)
    raise CheckError(f"a WIDTH table on a cut layer")


# ----------------------------------------------------------------------------
# Inputs of one net
# ----------------------------------------------------------------------------
def read_rows(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    rows = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}:1: header not understood: {header}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), abs(float(fields[6]))))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not understood: {','.join(fields)}")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def read_supplies(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    supplies = {}
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != ["net", "watts", "volts"]:
            raise CheckError(f"{path}:1: header not understood")
        for number, fields in enumerate(reader, start=2):
            try:
                supplies[fields[0]] = float(fields[1]) / float(fields[2])
            except (ValueError, IndexError, ZeroDivisionError):
                raise CheckError(f"{path}:{number}: line not understood: {','.join(fields)}")
    return supplies


class Shape:
    def __init__(self, kind, layer, x1, y1, x2, y2, owner):
        self.kind, self.layer, self.owner = kind, layer, owner
        self.x1, self.y1, self.x2, self.y2 = x1, y1, x2, y2

    def holds(self, x, y, margin=TOLERANCE):
        return self.x1 - margin <= x <= self.x2 + margin and self.y1 - margin <= y <= self.y2 + margin


class Index:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, item, x1, y1, x2, y2):
        for i in range(int(math.floor(x1 / BUCKET)), int(math.floor(x2 / BUCKET)) + 1):
            for j in range(int(math.floor(y1 / BUCKET)), int(math.floor(y2 / BUCKET)) + 1):
                self.cells[(key, i, j)].append(item)

    def near(self, key, x, y):
        return self.cells.get((key, int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), [])


def read_shapes(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    shapes = []
    with open(path, newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != ["kind", "layer", "x1", "y1", "x2", "y2", "owner"]:
            raise CheckError(f"{path}:1: header not understood")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7 or fields[0] not in ("wire", "cut", "tap", "pin", "block"):
                    raise ValueError
                shapes.append(Shape(fields[0], fields[1], *map(float, fields[2:6]), fields[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: line not understood: {','.join(fields)}")
    return shapes


# ----------------------------------------------------------------------------
# Widths of wire pieces
# ----------------------------------------------------------------------------
# The solver runs each shape as a line along its long axis, so a piece lies
# on the centre line of the shape that carries it, and its width is that
# shape's other side. Elsewhere the width is the cross-section of the metal
# across the piece's middle.
def wire_width(row, metal):
    layer, xa, ya, _, xb, yb, _ = row
    horizontal = abs(ya - yb) <= TOLERANCE
    vertical = abs(xa - xb) <= TOLERANCE
    xm, ym = (xa + xb) / 2, (ya + yb) / 2
    holding = [s for s in metal.near(layer, xm, ym) if s.holds(xa, ya) and s.holds(xb, yb)]
    if not holding:
        # A piece from a strap's end into the bar that it joins: the
        # narrower shape on whose centre line it runs sets the width.
        ends = {s for s in metal.near(layer, xa, ya) if s.holds(xa, ya)} | \
               {s for s in metal.near(layer, xb, yb) if s.holds(xb, yb)}
        widths = [(s.x2 - s.x1, s) for s in ends if vertical and not horizontal
                  and abs((s.x1 + s.x2) / 2 - xm) <= TOLERANCE]
        widths += [(s.y2 - s.y1, s) for s in ends if horizontal and not vertical
                   and abs((s.y1 + s.y2) / 2 - ym) <= TOLERANCE]
        if not widths:
            return None, None
        width, shape = min(widths, key=lambda pair: pair[0])
        return width, shape.kind
    centred = []
    for s in holding:
        if horizontal and abs((s.y1 + s.y2) / 2 - ym) <= TOLERANCE and s.x2 - s.x1 >= s.y2 - s.y1:
            centred.append((s.y2 - s.y1, s))
        elif vertical and abs((s.x1 + s.x2) / 2 - xm) <= TOLERANCE and s.y2 - s.y1 >= s.x2 - s.x1:
            centred.append((s.x2 - s.x1, s))
    if centred:
        width, shape = max(centred, key=lambda pair: pair[0])
        return width, shape.kind
    if horizontal == vertical:
        shape = min(holding, key=lambda s: min(s.x2 - s.x1, s.y2 - s.y1))
        return min(shape.x2 - shape.x1, shape.y2 - shape.y1), shape.kind
    spans = sorted((s.y1, s.y2) if horizontal else (s.x1, s.x2) for s in holding)
    centre = ym if horizontal else xm
    low, high = spans[0]
    for start, end in spans[1:]:
        if start <= high + TOLERANCE:
            high = max(high, end)
        elif start <= centre:
            low, high = start, end
    return high - low, holding[0].kind


# ----------------------------------------------------------------------------
# Cut counts of via pieces
# ----------------------------------------------------------------------------
# The solver splits an array of cuts into groups, a resistor each, between
# its nodes on the two metals. Every cut goes to the group whose two nodes
# lie nearest to it, and each group's current is shared equally by its cuts.
def via_currents(rows, cuts, cut_of_pair):
    arrays = defaultdict(list)
    for shape in cuts:
        arrays[shape.owner].append(shape)
    index = Index()
    boxes = {}
    for owner, members in arrays.items():
        box = (min(s.x1 for s in members), min(s.y1 for s in members),
               max(s.x2 for s in members), max(s.y2 for s in members))
        boxes[owner] = box
        index.add(members[0].layer, owner, box[0] - MARGIN, box[1] - MARGIN, box[2] + MARGIN, box[3] + MARGIN)

    groups = defaultdict(lambda: defaultdict(float))
    unmatched = []
    for row in rows:
        cut_layer = cut_of_pair(row[0], row[3])
        xm, ym = (row[1] + row[4]) / 2, (row[2] + row[5]) / 2
        candidates = [o for o in index.near(cut_layer, xm, ym)
                      if boxes[o][0] - MARGIN <= xm <= boxes[o][2] + MARGIN
                      and boxes[o][1] - MARGIN <= ym <= boxes[o][3] + MARGIN]
        if not candidates:
            unmatched.append(row)
            continue
        owner = min(candidates, key=lambda o: abs((boxes[o][0] + boxes[o][2]) / 2 - xm)
                    + abs((boxes[o][1] + boxes[o][3]) / 2 - ym))
        groups[owner][(row[0], row[1], row[2], row[3], row[4], row[5])] += row[6]

    results = []
    empty = 0
    for owner, by_pair in groups.items():
        members = arrays[owner]
        keys = list(by_pair)
        middles = [((k[1] + k[4]) / 2, (k[2] + k[5]) / 2) for k in keys]
        counts = [0] * len(keys)
        for cut in members:
            cx, cy = (cut.x1 + cut.x2) / 2, (cut.y1 + cut.y2) / 2
            nearest = min(range(len(keys)), key=lambda i: (keys[i][1] - cx) ** 2 + (keys[i][2] - cy) ** 2
                          + (keys[i][4] - cx) ** 2 + (keys[i][5] - cy) ** 2)
            counts[nearest] += 1
        for key, middle, count in zip(keys, middles, counts):
            if count == 0:
                # A group that no cut lies nearest to is taken as one cut.
                empty += 1
                count = 1
            cut = members[0]
            area = (cut.x2 - cut.x1) * (cut.y2 - cut.y1)
            results.append((members[0].layer, by_pair[key] / count, count, area, middle))
    return results, unmatched, empty, len(arrays) - len(groups)


# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The solver holds every node of a tap's span, across each shape under the
# tap, at the supply voltage. A tap's current is what leaves those nodes,
# and its width is its side along the die edge.
def source_test(taps, metal):
    spans = []
    for tap in taps:
        under = [s for s in metal.near(tap.layer, (tap.x1 + tap.x2) / 2, (tap.y1 + tap.y2) / 2)
                 if s.kind == "wire" and s.x1 < tap.x2 and tap.x1 < s.x2 and s.y1 < tap.y2 and tap.y1 < s.y2]
        if not under:
            raise CheckError(f"tap {tap.owner} at ({tap.x1:.2f}, {tap.y1:.2f}) lies on no wire")
        for s in under:
            if s.x2 - s.x1 >= s.y2 - s.y1:
                spans.append(Shape("span", tap.layer, tap.x1, s.y1, tap.x2, s.y2, tap.owner))
            else:
                spans.append(Shape("span", tap.layer, s.x1, tap.y1, s.x2, tap.y2, tap.owner))

    def inside(layer, x, y):
        return any(layer == span.layer and span.holds(x, y) for span in spans)
    return inside


def source_current(rows, inside):
    return sum(r[6] for r in rows if inside(r[0], r[1], r[2]) != inside(r[3], r[4], r[5]))


# ----------------------------------------------------------------------------
# One net
# ----------------------------------------------------------------------------
def check_net(folder, net, order, kinds, limits, with_taps, expected):
    if expected is None:
        raise CheckError("the net has no power in supplies.csv")
    rows = read_rows(os.path.join(folder, f"{net}.current.csv"))
    shapes = read_shapes(os.path.join(folder, f"{net}.shapes.csv"))

    routing = [name for name in order if kinds[name] == "ROUTING"]

    def cut_of_pair(lower, upper):
        if lower not in order or upper not in order:
            raise CheckError(f"layer {lower} or {upper} not in the technology LEF")
        low, high = sorted((order.index(lower), order.index(upper)))
        between = [order[i] for i in range(low + 1, high) if kinds[order[i]] == "CUT"]
        if len(between) != 1:
            raise CheckError(f"no single cut layer between {lower} and {upper}")
        return between[0]

    metal = Index()
    for s in shapes:
        if s.kind not in ("cut", "block"):
            metal.add(s.layer, s, s.x1, s.y1, s.x2, s.y2)
    blocks = [s for s in shapes if s.kind == "block"]

    findings = []
    unmatched = []
    wire_rows = [r for r in rows if r[0] == r[3]]
    for row in wire_rows:
        if row[0] not in routing:
            raise CheckError(f"wire on {row[0]}, which is no routing layer")
        if row[0] not in limits:
            raise CheckError(f"{row[0]} has no DCCURRENTDENSITY")
        width, kind = wire_width(row, metal)
        if width is None or width <= 0:
            unmatched.append(row)
            continue
        limit = wire_limit_ma(limits[row[0]], width)
        location = ((row[1] + row[4]) / 2, (row[2] + row[5]) / 2)
        label = row[0] + (" (macro pin)" if kind == "pin" else "")
        findings.append((label, row[6] * 1e3, limit, f"{width:.2f} um", location))

    via_rows = [r for r in rows if r[0] != r[3]]
    cuts = [s for s in shapes if s.kind == "cut"]
    vias, via_unmatched, empty, idle = via_currents(via_rows, cuts, cut_of_pair)
    unmatched += via_unmatched
    for layer, current, count, area, location in vias:
        if layer not in limits:
            raise CheckError(f"{layer} has no DCCURRENTDENSITY")
        limit = cut_limit_ma(limits[layer], area)
        findings.append((layer, current * 1e3, limit, f"1 of {count} cuts", location))

    # Every tap together must deliver the net's power at its voltage, or the
    # solver left a load or a source out.
    taps = [s for s in shapes if s.kind == "tap"]
    if not taps:
        raise CheckError("no pin feeds the net")
    delivered = source_current(rows, source_test(taps, metal))
    if abs(delivered - expected) > 0.01 * expected:
        raise CheckError(f"the taps deliver {delivered * 1e3:.3f} mA, not the {expected * 1e3:.3f} mA "
                         f"of the net's power")
    for tap in taps if with_taps else []:
        current = source_current(rows, source_test([tap], metal))
        width = max(tap.x2 - tap.x1, tap.y2 - tap.y1)
        limit = wire_limit_ma(limits[tap.layer], width)
        location = ((tap.x1 + tap.x2) / 2, (tap.y1 + tap.y2) / 2)
        findings.append((f"{tap.layer} tap", current * 1e3, limit, f"{width:.2f} um", location))
        print(f"current_density: {net} tap at ({location[0]:.2f}, {location[1]:.2f}): {current * 1e3:.3f} mA, "
              f"{100 * current * 1e3 / limit:.2f} % of {limit:.1f} mA")

    # The solver joins a macro's pin shapes by resistors of its own inside
    # the macro, where this level has no metal to judge.
    inside = []
    outside = []
    for row in unmatched:
        held = any(b.holds(row[1], row[2]) and b.holds(row[4], row[5]) for b in blocks)
        (inside if held else outside).append(row)
    unmatched = outside
    if unmatched:
        for row in unmatched[:10]:
            print(f"  no metal under {row[0]} ({row[1]:.2f}, {row[2]:.2f}) to {row[3]} ({row[4]:.2f}, {row[5]:.2f})")
        raise CheckError(f"{len(unmatched)} of {len(rows)} resistors lie on no shape of the net")
    notes = []
    if inside:
        notes.append(f"{len(inside)} resistors inside macros not judged")
    if empty:
        notes.append(f"{empty} via groups with no nearest cut taken as one cut")
    if idle:
        notes.append(f"{idle} via arrays carry no resistor of the solver")
    notes.append(f"taps deliver {delivered * 1e3:.3f} mA of {expected * 1e3:.3f} mA")
    return findings, len(rows), notes


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level")
    parser.add_argument("tech_lef")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--taps", action="store_true", help="judge each pin of the net as a tap at the die edge")
    args = parser.parse_args()

    try:
        order, kinds, limits = read_lef(args.tech_lef)
    except CheckError as error:
        print(f"current_density: FAIL {error}")
        return 2

    try:
        supplies = read_supplies(os.path.join(args.folder, "supplies.csv"))
    except CheckError as error:
        print(f"current_density: FAIL {args.level}: {error}")
        return 2

    print(f"current_density: {args.level}: limits of {args.tech_lef} (DCCURRENTDENSITY AVERAGE, "
          f"mA/um for wires, mA a cut for vias; the LEF states no temperature)")
    over = 0
    failed = False
    lines = []
    for net in args.nets:
        try:
            findings, count, notes = check_net(args.folder, net, order, kinds, limits, args.taps, supplies.get(net))
        except CheckError as error:
            print(f"current_density: FAIL {args.level} {net}: {error}")
            failed = True
            continue
        worst = {}
        counts = defaultdict(int)
        for finding in findings:
            label, current, limit = finding[:3]
            if current > limit:
                counts[label] += 1
            if label not in worst or current / limit > worst[label][1] / worst[label][2]:
                worst[label] = finding
        for label in sorted(worst, key=lambda l: (order.index(l.split()[0]), l)):
            _, current, limit, size, (x, y) = worst[label]
            lines.append(f"{args.level:<14} {net:<7} {label:<22} {100 * current / limit:8.2f} {current:9.3f} "
                         f"{limit:8.2f}  {size:<16} ({x:.2f}, {y:.2f}) {counts[label]:5d}")
            over += counts[label]
        print(f"current_density: {args.level} {net}: {count} resistors, {len(findings)} pieces judged"
              + "".join(f"; {n}" for n in notes))

    print(f"{'level':<14} {'net':<7} {'layer':<22} {'share %':>8} {'I (mA)':>9} {'max (mA)':>8}  "
          f"{'width or cuts':<16} {'location (um)':<22} {'over':>5}")
    for line in lines:
        print(line)
    if failed:
        return 2
    if over:
        print(f"current_density: FAIL {args.level}: {over} pieces over their limit")
        return 1
    print(f"current_density: PASS {args.level}: no piece over its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
