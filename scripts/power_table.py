#!/usr/bin/env python3
# ============================================================================
# power_table.py
# Workload power of two releases by unit and kind
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

LEVELS = (("mfe_bank", "Bank"), ("kittiwake_mfe", "Top"))
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

# Units in the order of the data flow, the rest sorted after them
UNIT_ORDER = {
    "mfe_bank": ["u_header_queue", "u_scheduler", "u_datapath", "u_datapath/u_decoder_a",
                 "u_datapath/u_decoder_b", "u_bist", "u_data0", "u_data1", "u_check", "g_buffer[*]"],
    "kittiwake_mfe": ["u_decode_a", "u_decode_b", "u_dispatch", "u_skid", "u_rob", "u_regs", "u_apb",
                      "u_bist", "u_power", "clamps", "u_bank0", "u_bank1", "u_bank2", "u_bank3"],
}
CLOCK_TREE = "clock tree"
REST = "rest"

KINDS = ("registers", "clock tree", "clock gates", "logic and repeaters", "macros", "fill, decap, diodes, ties")

# The cells of the top's ECO are those of the final layout that the routed
# stage before it does not hold, fill, decap, diodes and ties left out. The
# ECO names its cells as repair does (rebuffer, hold, load_slew and others),
# so only this comparison finds them. On Release 1.2 it gives 4,545 cells
# and 2.06 mW. Cells that the ECO only resized keep their name and count
# with the layout before it.
ECO_BASE = {"kittiwake_mfe": "5_3_route.def"}

# A net with more pins than this (resets, scan enable, ties) says nothing
# about the unit of an unnamed cell on it.
PROPAGATE_FANOUT = 32
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        return stream.read().splitlines()


# ----------------------------------------------------------------------------
# Sign-off power figures
# ----------------------------------------------------------------------------
def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise InputError(f"{path}:1: header not understood")
    cells = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{index}: line not understood: {line}")
        if abs(internal + switching + leakage - total) > 1e-9:
            raise InputError(f"{path}:{index}: total is not the sum of its parts: {line}")
        if fields[0] in cells:
            raise InputError(f"{path}:{index}: instance {fields[0]} listed twice")
        cells[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not cells:
        raise InputError(f"{path}: no instance")
    return cells


def read_power_log(path):
    lines = read_lines(path)
    for index, line in enumerate(lines, start=1):
        if line.startswith("Error") or line.startswith("NO LIBERTY"):
            raise InputError(f"{path}:{index}: {line}")
    if "SCRIPT FINISHED" not in lines:
        raise InputError(f"{path}: the power script did not finish")


def power_figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: not read ({error})")
    try:
        section = report["checks"]["power"]
        figures = {key: section["figures"][key]["value"]
                   for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")}
    except (KeyError, TypeError):
        raise InputError(f"{path}: no section checks.power with its power figures")
    for key, value in figures.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: figure {key} of checks.power is not a number")
    return figures, section.get("notes", [])


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def def_statements(path, section):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield "".join(statement)
                statement = []
    raise InputError(f"{path}: no {section} section")


def plain(name):
    return name.replace("\\", "")


def read_components(path):
    names = set()
    for statement in def_statements(path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise InputError(f"{path}: component not understood: {statement.strip()[:120]}")
        names.add(plain(fields[1]))
    return names


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    nets = []
    for statement in def_statements(path, "NETS"):
        head = statement.split("+", 1)[0].rstrip(";")
        fields = head.split()
        if len(fields) < 2 or fields[0] != "-":
            raise InputError(f"{path}: net not understood: {statement.strip()[:120]}")
        pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head) if instance != "PIN"]
        clock = bool(re.search(r"\+\s*USE\s+CLOCK\b", statement))
        nets.append((plain(fields[1]), pins, clock))
    return nets


# ----------------------------------------------------------------------------
# Kinds and units
# ----------------------------------------------------------------------------
def cell_kind(cell):
    if not cell.startswith("sg13g2_"):
        return "macros"
    if re.match(r"sg13g2_(fill|decap|antenna|tiehi|tielo)", cell):
        return "fill, decap, diodes, ties"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gates"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "registers"
    return None


# Bank names use '.' and the top's mostly '/', and both occur in one name.
def name_unit(name):
    parts = re.split(r"[./]", name)
    if len(parts) < 2:
        return None
    first = parts[0]
    if first.startswith("u_clamp"):
        return "clamps"
    match = re.fullmatch(r"(g_\w+)\[\d+\]", first)
    if match:
        return match.group(1) + "[*]"
    if not first.startswith("u_"):
        return None
    if first == "u_datapath" and len(parts) > 2 and parts[1].startswith("u_decoder"):
        return f"{first}/{parts[1]}"
    return first


def classify(cells, nets):
    """Kind and unit of every instance.

    Clock tree: a standard cell that is no register, clock gate or physical
    cell and drives (X, Y) a net that the routed DEF marks USE CLOCK.
    Units: an instance takes the unit of its hierarchical name. An unnamed
    one (synthesis numbers, the placer's and repair's repeaters) takes the
    unit of a hierarchical net that it drives, or else, round by round, the
    unit that most of its neighbours on signal nets of at most
    PROPAGATE_FANOUT pins hold. Clock tree cells form a unit of their own.
    What stays unnamed (fill, decap, spares) goes to the rest.
    """
    kinds = {name: cell_kind(cell) for name, (cell, *_) in cells.items()}
    drives_clock = set()
    neighbours = collections.defaultdict(set)
    net_unit = {}
    for net, pins, clock in nets:
        unit = name_unit(net)
        for instance, pin in pins:
            if instance not in cells:
                raise InputError(f"net {net}: instance {instance} has no power figure")
            if pin in OUTPUT_PINS:
                if clock:
                    drives_clock.add(instance)
                elif unit and instance not in net_unit:
                    net_unit[instance] = unit
        if not clock and len(pins) <= PROPAGATE_FANOUT:
            members = [instance for instance, _ in pins]
            for instance in members:
                neighbours[instance].update(members)
    for name in cells:
        if kinds[name] is None:
            kinds[name] = "clock tree" if name in drives_clock else "logic and repeaters"

    units = {}
    for name in cells:
        if kinds[name] == "clock tree":
            units[name] = CLOCK_TREE
        elif kinds[name] == "macros":
            units[name] = name_unit(name) or name
        else:
            units[name] = name_unit(name) or net_unit.get(name)
    for _ in range(100):
        found = {}
        for name, unit in units.items():
            if unit is not None or name not in neighbours:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name]
                                        if other != name and units[other] not in (None, CLOCK_TREE)
                                        and kinds[other] != "macros")
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        units.update(found)
    for name, unit in units.items():
        if unit is None:
            units[name] = REST
    return kinds, units


# ----------------------------------------------------------------------------
# One level of one release
# ----------------------------------------------------------------------------
def sram_activity(path, macros):
    """Share of time with each memory enable high, from the workload's activity."""
    shares = {}
    if not os.path.isfile(path):
        return shares, f"{path} is missing"
    pattern = re.compile(r'set "::so::activity\((.+)\.([AB]_MEN)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            if "_MEN)" not in line:
                continue
            match = pattern.match(line)
            if match and plain(match.group(1)) in macros:
                shares[plain(match.group(1)), match.group(2)] = float(match.group(4))
    return shares, None


def read_level(build, level, bank_power):
    power = os.path.join(build, "signoff", level, "power")
    tsv = os.path.join(power, "instances.tsv")
    report = os.path.join(build, "signoff", level, "report.json")
    cells = read_instances(tsv)
    read_power_log(os.path.join(power, "power.log"))
    figures, notes = power_figures(report)

    # A bank at the top counts with its own run's total, which its row in
    # instances.tsv (all zero from the bank's timing model) leaves out.
    banks = sorted(name for name, (cell, *_) in cells.items() if cell == "mfe_bank")
    if banks:
        if bank_power is None:
            raise InputError(f"{tsv}: banks at the top, but no bank power")
        note = [text for text in notes if text.startswith("each mfe_bank counts with the ")]
        match = re.match(r"each mfe_bank counts with the ([0-9.]+) mW of its own run", note[0]) if note else None
        if not match:
            raise InputError(f"{report}: no note on the power that each mfe_bank counts with")
        if abs(float(match.group(1)) - bank_power["power_mw"]) > TOLERANCE_MW:
            raise InputError(f"{report}: each mfe_bank counts with {match.group(1)} mW, "
                             f"the bank's own run gives {bank_power['power_mw']:.2f} mW")
        for name in banks:
            _, *parts = cells[name]
            if any(parts):
                raise InputError(f"{tsv}: bank {name} has power of its own in the top's table")
            cells[name] = ("mfe_bank", bank_power["internal_power_mw"] * 1e-3,
                           bank_power["switching_power_mw"] * 1e-3, bank_power["leakage_power_mw"] * 1e-3,
                           bank_power["power_mw"] * 1e-3)

    total = sum(values[4] for values in cells.values()) * 1e3
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise InputError(f"{tsv}: cells sum to {total:.3f} mW, sign-off's total is {figures['power_mw']:.3f} mW "
                         f"({report})")
    # The parts that sign-off reports are those of the level's own cells.
    for index, key in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        part = sum(values[index] for name, values in cells.items() if name not in banks) * 1e3
        if abs(part - figures[key]) > TOLERANCE_MW:
            raise InputError(f"{tsv}: cells sum to {part:.3f} mW of {key}, sign-off gives {figures[key]:.3f} mW")

    final = os.path.join(build, "signoff", level, "layout", "final.def")
    nets = read_nets(final)
    placed = read_components(final)
    if placed != set(cells):
        missing = sorted(placed ^ set(cells))
        raise InputError(f"{final}: {len(missing)} instances differ from {tsv}, such as {missing[0]}")
    kinds, units = classify(cells, nets)

    eco = None
    if level in ECO_BASE:
        before = read_components(os.path.join(build, level, "layout", ECO_BASE[level]))
        eco = {name for name in cells if name not in before and kinds[name] != "fill, decap, diodes, ties"}

    macros = sorted(name for name in cells if kinds[name] == "macros")
    shares, missing = sram_activity(os.path.join(build, "signoff", level, "activity", "activity.tcl"),
                                    set(macros) - set(banks))
    return {"cells": cells, "kinds": kinds, "units": units, "eco": eco, "macros": macros,
            "shares": shares, "activity_missing": missing, "figures": figures}


def read_release(build):
    data = {}
    bank_power = None
    for level, _ in LEVELS:
        data[level] = read_level(build, level, bank_power)
        if level == "mfe_bank":
            bank_power = data[level]["figures"]
    return data


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def sums(level_data, key_of):
    result = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, values in level_data["cells"].items():
        key = key_of(name)
        if key is None:
            continue
        result[key][0] += 1
        result[key][1] += values[4] * 1e3
        result[key][2] += values[3] * 1e6
    return result


def simple_table(titles, rows):
    widths = [max(len(str(row[i])) for row in [titles] + rows) for i in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)

    def line(texts):
        return "  ".join((text.ljust(width) if i == 0 else text.rjust(width))
                         for i, (text, width) in enumerate(zip(texts, widths))).rstrip()

    return [rule, line(titles), rule] + [line(row) for row in rows] + [rule]


def compare_rows(keys, old, new, total=None):
    rows = []
    for key in keys:
        count_old, power_old, leak_old = old.get(key, (0, 0.0, 0.0))
        count_new, power_new, leak_new = new.get(key, (0, 0.0, 0.0))
        rows.append([key, f"{count_old:,}", f"{count_new:,}", f"{power_old:.3f}", f"{power_new:.3f}",
                     f"{power_new - power_old:+.3f}", f"{leak_old:.2f}", f"{leak_new:.2f}"])
    return rows


def power_titles(labels):
    return ["", f"Cells {labels[0]}", f"Cells {labels[1]}", f"mW {labels[0]}", f"mW {labels[1]}", "Change mW",
            f"Leakage uW {labels[0]}", f"Leakage uW {labels[1]}"]


def total_of(result):
    return (sum(value[0] for value in result.values()), sum(value[1] for value in result.values()),
            sum(value[2] for value in result.values()))


def unit_table(level, labels, old, new):
    units = [sums(side, lambda name, side=side: side["units"][name]) for side in (old, new)]
    known = UNIT_ORDER[level]
    others = sorted((set(units[0]) | set(units[1])) - set(known) - {CLOCK_TREE, REST})
    keys = known + others + [CLOCK_TREE, REST]
    rows = compare_rows(keys, *units)
    rows += compare_rows(["Total"], {"Total": total_of(units[0])}, {"Total": total_of(units[1])})
    return simple_table(power_titles(labels), rows)


def kind_table(level, labels, old, new):
    kinds = [sums(side, lambda name, side=side: side["kinds"][name]) for side in (old, new)]
    rows = compare_rows(KINDS, *kinds)
    rows += compare_rows(["Total"], {"Total": total_of(kinds[0])}, {"Total": total_of(kinds[1])})
    if old["eco"] is not None:
        eco_row = "of which ECO cells"
        ecos = [sums(side, lambda name, side=side: eco_row if name in side["eco"] else None)
                for side in (old, new)]
        rows += compare_rows([eco_row], *ecos)
    return simple_table(power_titles(labels), rows)


def macro_table(labels, old, new):
    def figures(side, name):
        if name not in side["cells"]:
            return ["", "", "", "", ""]
        _, internal, switching, leakage, total = side["cells"][name]
        share = []
        for pin in ("A_MEN", "B_MEN"):
            if (name, pin) in side["shares"]:
                share.append(f"{pin[0]} {100 * side['shares'][name, pin]:.1f}")
        if not share:
            share = ["n/a" if side["cells"][name][0] == "mfe_bank" else "missing"]
        return [f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e6:.2f}",
                f"{total * 1e3:.3f}", ", ".join(share)]

    names = old["macros"] + [name for name in new["macros"] if name not in old["macros"]]
    rows = []
    for name in names:
        for label, side in zip(labels, (old, new)):
            cell = side["cells"].get(name, ("absent",))[0]
            rows.append([name, label, cell] + figures(side, name))
    titles = ["Macro", "Release", "Cell", "Internal mW", "Switching mW", "Leakage uW", "Total mW", "MEN high %"]
    return simple_table(titles, rows)


def document(labels, releases, sections, rst):
    text = []
    generator = f"Generated by scripts/power_table.py, Release {labels[0]} against Release {labels[1]}."
    text += [f".. {generator}" if rst else generator, ""]
    for level, title in LEVELS:
        old, new = releases[0][level], releases[1][level]
        if "kind" in sections:
            text.append(f"{title} power by kind of cell, typical corner, workload activity:")
            text += [""] + kind_table(level, labels, old, new) + [""]
        if "unit" in sections:
            text.append(f"{title} power by unit:")
            text += [""] + unit_table(level, labels, old, new) + [""]
        if "macro" in sections:
            text.append(f"{title} macros, with the share of the workload's time that each memory enable "
                        f"(A_MEN, B_MEN) is high:")
            text += [""] + macro_table(labels, old, new) + [""]
            for label, side in zip(labels, (old, new)):
                if side["activity_missing"]:
                    text += [f"Release {label}: no memory enable shares, {side['activity_missing']}.", ""]
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=2, action="append", required=True, metavar=("LABEL", "BUILD"),
                        help="a release's label and build folder, the older first")
    parser.add_argument("--sections", default="kind,unit,macro", help="tables to write: kind, unit, macro")
    parser.add_argument("--rst", help="RST file to write, else standard output")
    parser.add_argument("--text", help="plain text copy to write")
    arguments = parser.parse_args()
    if len(arguments.release) != 2:
        parser.error("give --release twice, the older first")
    sections = set(arguments.sections.split(","))
    if not sections or sections - {"kind", "unit", "macro"}:
        parser.error(f"unknown section in {arguments.sections}")

    errors = []
    releases = []
    for label, build in arguments.release:
        try:
            releases.append(read_release(build))
        except InputError as error:
            errors.append(f"Release {label}: {error}")
    if errors:
        for error in errors:
            print(f"power_table: FAIL {error}", file=sys.stderr)
        return 1

    labels = [label for label, _ in arguments.release]
    rst = document(labels, releases, sections, True)
    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            stream.write(rst)
    else:
        sys.stdout.write(rst)
    if arguments.text:
        with open(arguments.text, "w") as stream:
            stream.write(document(labels, releases, sections, False))
    return 0


if __name__ == "__main__":
    sys.exit(main())
