#!/usr/bin/env python3
# ============================================================================
# fill_timing_table.py
# Timing and capacitance with and without metal fill
# ============================================================================

import argparse
import os
import sys

VARIANTS = ("bare", "filled")


def stop(message):
    print(f"fill_timing_table: FAIL {message}")
    sys.exit(2)


def read_spef(path):
    """Returns {net: (total, coupling)} in pF, names without escapes."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    names = {}
    nets = {}
    unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "*C_UNIT":
                if fields[2] != "PF":
                    stop(f"{path}: capacitance unit {fields[2]} not understood")
                unit = float(fields[1])
            elif word == "*NAME_MAP":
                section = "names"
            elif word == "*D_NET":
                if unit is None:
                    stop(f"{path}: *D_NET ahead of *C_UNIT")
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif word == "*CAP":
                section = "cap"
            elif word.startswith("*") and not word[1:].isdigit():
                section = None
            elif section == "names" and len(fields) == 2:
                names[word] = fields[1]
            elif section == "cap" and len(fields) == 4:
                nets[net][1] += float(fields[3])
    if not nets:
        stop(f"{path} holds no net")
    return {name: (total * unit, coupling * unit) for name, (total, coupling) in nets.items()}


def read_timing(path):
    """Returns worst slacks, endpoint rows and the nets of the worst paths."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"{path} is missing or empty")
    worst = {}
    electrical = None
    ends = {"setup": {}, "hold": {}}
    paths = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "electrical" and len(fields) == 4:
                electrical = sum(int(count) for count in fields[1:])
            elif fields[0] in ends and len(fields) == 5:
                ends[fields[0]][fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif fields[0] == "net" and len(fields) == 4:
                rank = int(fields[1])
                paths.setdefault(rank, [fields[2], []])
                net = fields[3].replace("\\", "")
                if net not in paths[rank][1]:
                    paths[rank][1].append(net)
            else:
                stop(f"{path}: line not understood: {line.strip()}")
    for check in ("setup", "hold"):
        if check not in worst or not ends[check]:
            stop(f"{path} has no {check} figure")
    if len(paths) == 0:
        stop(f"{path} names no worst setup path")
    if electrical is None:
        stop(f"{path} has no slew, capacitance and fanout count")
    return worst, ends, paths, electrical


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--level", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
arguments = parser.parse_args()
folder = arguments.folder
modes = arguments.modes.split()
corners = arguments.corners.split()
lines = []


def emit(text=""):
    lines.append(text)


# ----------------------------------------------------------------------------
# Net capacitance
# ----------------------------------------------------------------------------
# Sign-off's extraction grounds each coupling under 0.1 fF, which is most of
# them, so the coupling that the crosstalk bound counts again is read from
# the bound's own extraction, which keeps every one.
level = arguments.level
spef = {variant: read_spef(os.path.join(folder, variant, f"{level}_nominal.spef")) for variant in VARIANTS}
coupled = {variant: read_spef(os.path.join(folder, variant, "coupled_nominal.spef")) for variant in VARIANTS}
for reading in (spef, coupled):
    if set(reading["bare"]) != set(reading["filled"]):
        stop("the extractions with and without fill hold different nets")
unmatched = set(spef["bare"]) - set(coupled["bare"])
if unmatched:
    stop(f"{len(unmatched)} nets of sign-off's extraction are not in the bound's, such as {sorted(unmatched)[0]}")


def total(reading, variant, part=0):
    return sum(values[part] for values in reading[variant].values())


added = {net: spef["filled"][net][0] - spef["bare"][net][0] for net in spef["bare"]}
coupling = {net: coupled["bare"][net][1] for net in coupled["bare"]}
if total(spef, "filled") <= total(spef, "bare"):
    stop("the fill added no capacitance, so the extraction did not see it")

emit("Net capacitance, nominal (sign-off scales it by 1.12 slow and 0.88 fast), pF")
emit("{:<34} {:>10} {:>10} {:>9} {:>7}".format("", "bare", "filled", "change", "%"))
for label, reading, part in (("sign-off extraction, total", spef, 0),
                             ("bound extraction, total", coupled, 0),
                             ("bound extraction, coupling", coupled, 1)):
    bare = total(reading, "bare", part)
    filled = total(reading, "filled", part)
    emit("{:<34} {:>10.3f} {:>10.3f} {:>+9.3f} {:>+7.1f}".format(label, bare, filled, filled - bare,
                                                             100 * (filled / bare - 1)))
emit()

largest = max(added, key=added.get)
significant = [net for net in added if spef["bare"][net][0] >= 0.010]
relative = max(significant, key=lambda net: added[net] / spef["bare"][net][0])
emit("Largest increases of one net (sign-off extraction), fF")
for label, net in (("largest increase", largest), ("largest share of nets from 10 fF", relative)):
    before = spef["bare"][net][0]
    emit(f"  {label}: {net} {1000 * before:.1f} -> {1000 * spef['filled'][net][0]:.1f} "
         f"({1000 * added[net]:+.1f}, {100 * added[net] / before:+.1f}%), coupling {1000 * coupling[net]:.1f}")
above = sum(1 for net in added if added[net] > coupling[net])
emit(f"  nets where the fill adds more than their coupling: {above} of {len(added)}")
emit()

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
timing = {}
for variant in VARIANTS:
    for mode in modes:
        for corner in corners:
            for reading in ("signoff", "bound"):
                path = os.path.join(folder, variant, f"{mode}_{corner}_{reading}.tsv")
                timing[variant, mode, corner, reading] = read_timing(path)

row = "{:<11} {:<16} {:>8} {:>8} {:>8}  {:>8} {:>8} {:>8}  {:>11}  {:>9} {:>15}  {}"
for reading, title in (("signoff", "Sign-off reading (couplings to ground once)"),
                       ("bound", "Crosstalk bound (couplings twice for setup at slow, none for hold at fast)")):
    emit(title + ", slacks and changes in ns")
    emit(row.format("mode", "corner", "setup", "setup", "change", "hold", "hold", "change", "electrical",
                    "path delay", "its slack", "endpoint of the largest path delay increase"))
    emit(row.format("", "", "bare", "filled", "", "bare", "filled", "", "bare/filled",
                    "increase", "bare -> filled", ""))
    for mode in modes:
        for corner in corners:
            bare = timing["bare", mode, corner, reading]
            filled = timing["filled", mode, corner, reading]
            changes = {}
            for end, (slack, arrival, start) in bare[1]["setup"].items():
                if end in filled[1]["setup"]:
                    changes[end] = filled[1]["setup"][end][1] - arrival
            if not changes:
                stop(f"{mode} {corner} {reading}: no endpoint in both variants")
            worst_end = max(changes, key=changes.get)
            slacks = f"{bare[1]['setup'][worst_end][0]:.3f} -> {filled[1]['setup'][worst_end][0]:.3f}"
            emit(row.format(mode, corner, f"{bare[0]['setup']:.3f}", f"{filled[0]['setup']:.3f}",
                            f"{filled[0]['setup'] - bare[0]['setup']:+.3f}",
                            f"{bare[0]['hold']:.3f}", f"{filled[0]['hold']:.3f}",
                            f"{filled[0]['hold'] - bare[0]['hold']:+.3f}", f"{bare[3]}/{filled[3]}",
                            f"{changes[worst_end]:+.3f}", slacks, worst_end))
    emit()

# ----------------------------------------------------------------------------
# Ten worst setup paths
# ----------------------------------------------------------------------------
# Each path is the worst one without fill to its endpoint, set against the
# worst one with fill to the same endpoint. The nets are those of the path
# without fill, with what the fill adds to them and the coupling that the
# crosstalk bound already adds once more.
path_row = "{:>4} {:>8} {:>8} {:>8} {:>8} {:>9} {:>9}  {}"
for reading, title in (("signoff", "sign-off reading"), ("bound", "crosstalk bound")):
    for mode in modes:
        for corner in corners:
            bare = timing["bare", mode, corner, reading]
            filled = timing["filled", mode, corner, reading]
            emit(f"Ten worst setup paths, {title}, {mode} at {corner} (ns, fF)")
            emit(path_row.format("rank", "slack", "slack", "delay", "nets", "fill", "coupling", "endpoint"))
            emit(path_row.format("", "bare", "filled", "change", "", "adds", "bound adds", ""))
            for rank in sorted(bare[2]):
                end, nets = bare[2][rank]
                if end not in bare[1]["setup"] or end not in filled[1]["setup"]:
                    stop(f"{mode} {corner} {reading}: worst path {rank} to {end} has no match")
                for net in nets:
                    if net not in spef["bare"]:
                        stop(f"net {net} of path {rank} is not in the extraction")
                fill_adds = sum(added[net] for net in nets)
                bound_adds = sum(coupling[net] for net in nets)
                emit(path_row.format(rank, f"{bare[1]['setup'][end][0]:.3f}", f"{filled[1]['setup'][end][0]:.3f}",
                                     f"{filled[1]['setup'][end][1] - bare[1]['setup'][end][1]:+.3f}", len(nets),
                                     f"{1000 * fill_adds:.1f}", f"{1000 * bound_adds:.1f}", end))
            emit()

text = "\n".join(lines)
with open(os.path.join(folder, "table.txt"), "w") as stream:
    stream.write(text + "\n")
print(text)
