#!/usr/bin/env python3
# ============================================================================
# release_compare.py
# One table of two releases' sign-off figures
# ============================================================================

import argparse
import json
import os
import re
import sys

LEVELS = (("mfe_bank", "bank", "Bank"), ("kittiwake_mfe", "flat", "Top"))
DENSITY_LAYERS = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CURRENT_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
CROSSTALK_HEADER = ["level", "mode", "corner", "check", "flow", "bound", "delta", "bound_tns", "failing",
                    "cross_flow", "cross_bound"]
NOT_RUN = "not run"
ABSENT = "n/a"


class InputError(Exception):
    pass


def number(value, text):
    try:
        return float(value)
    except ValueError:
        raise InputError(text)


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------
def read_report(path, level):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: not read ({error})")
    for key in ("top", "verdict", "release", "not_run", "checks"):
        if key not in report:
            raise InputError(f"{path}: no section {key}")
    if report["top"] != level:
        raise InputError(f"{path}: the report is of {report['top']}, not {level}")
    return report


# A check that the report lists as not run gives None, and its rows print
# as not run. Any other missing check is an error.
def check(report, path, name):
    if name in report["not_run"]:
        return None
    section = report["checks"].get(name)
    if not isinstance(section, dict) or "items" not in section or "figures" not in section:
        raise InputError(f"{path}: no section checks.{name}")
    return section


def figure(section, path, name, key):
    try:
        value = section["figures"][key]["value"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no figure {key} in checks.{name}")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{path}: figure {key} of checks.{name} is not a number")
    return value


def slack_cells(report, path):
    section = check(report, path, "slack")
    if section is None:
        return None
    corners = {}
    for item in section["items"]:
        match = re.fullmatch(r"setup/([^/]+)/([^/]+)", item.get("name", ""))
        if match:
            corners.setdefault(match.group(1), []).append(match.group(2))
    if not corners:
        raise InputError(f"{path}: checks.slack has no setup item")

    cells = {}
    known = {"setup_slack_ns", "hold_slack_ns"}
    for mode, names in corners.items():
        for kind in ("setup", "hold"):
            keys = [f"{kind}_slack_{mode}_{corner}_ns" for corner in names]
            known.update(keys)
            value, corner = min((figure(section, path, "slack", key), corner) for key, corner in zip(keys, names))
            cells[kind, mode] = f"{value:+.3f} ({corner.split('_')[0]})"
    for key in section["figures"]:
        if re.fullmatch(r"(setup|hold)_slack_.*_ns", key) and key not in known:
            raise InputError(f"{path}: figure {key} of checks.slack has no setup item")
    return cells


def drc_cells(report, path):
    section = check(report, path, "drc")
    if section is None:
        return {"rules": NOT_RUN, "density": NOT_RUN, "markers": NOT_RUN}
    decks = [item for item in section["items"] if item.get("name") == "deck"]
    if len(decks) != 1:
        raise InputError(f"{path}: checks.drc has no deck item")
    match = re.match(r"ran (\d+) \S+ rules(, density)?; markers in ", decks[0].get("text", ""))
    if not match:
        raise InputError(f"{path}: deck item of checks.drc not understood: {decks[0].get('text')}")
    if match.group(2):
        density = "run"
    elif "density was not checked" in section.get("notes", []):
        density = NOT_RUN
    else:
        raise InputError(f"{path}: checks.drc says neither that density was checked nor that it was not")
    markers = figure(section, path, "drc", "drc_violations")
    return {"rules": match.group(1) + (" and density" if match.group(2) else ""), "density": density,
            "markers": f"{markers:.0f}"}


def ir_cells(report, path):
    section = check(report, path, "ir")
    if section is None:
        return None
    cells = {}
    for item in section["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV", item.get("text", ""))
        if not match:
            raise InputError(f"{path}: item {name} of checks.ir not understood: {item.get('text')}")
        cells[name[len("drop/"):]] = f"{float(match.group(1)):.3f}"
    if not cells:
        raise InputError(f"{path}: checks.ir has no drop item")
    worst = figure(section, path, "ir", "ir_drop_pct")
    if abs(worst - max(float(value) for value in cells.values())) > 0.001:
        raise InputError(f"{path}: ir_drop_pct {worst} is none of the rails' drops")
    return cells


def report_cells(path, level):
    report = read_report(path, level)
    cells = {"verdict": report["verdict"] + (", release" if report["release"] else "")}
    cells["slack"] = slack_cells(report, path)
    cells.update(drc_cells(report, path))
    cells["ir"] = ir_cells(report, path)

    for name, key, row, text in (("power", "power_mw", "power", "{:.2f}"),
                                 ("size", "synth_cells", "synthesized", "{:,.0f}"),
                                 ("placement", "placed_cells", "placed", "{:,.0f}"),
                                 ("placement", "utilisation_pct", "utilization", "{:.2f}")):
        section = check(report, path, name)
        cells[row] = NOT_RUN if section is None else text.format(figure(section, path, name, key))
    return cells


# ----------------------------------------------------------------------------
# Crosstalk bound
# ----------------------------------------------------------------------------
def read_crosstalk(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split()[:len(CROSSTALK_HEADER)] != CROSSTALK_HEADER:
        raise InputError(f"{path}:1: header not understood")

    worst = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            if len(fields) < 14 or fields[0] not in ("bank", "flat") or fields[3] not in ("setup", "hold"):
                raise ValueError
            bound = float(fields[5])
            failing = int(fields[8])
            for value in fields[4:8]:
                float(value)
        except ValueError:
            raise InputError(f"{path}:{index}: line not understood: {line}")
        key = (fields[0], fields[3])
        if key not in worst or bound < worst[key][0]:
            worst[key] = (bound, failing)

    cells = {}
    for _, name, _ in LEVELS:
        for kind in ("setup", "hold"):
            if (name, kind) not in worst:
                raise InputError(f"{path}: no {kind} row of the {name} level")
            bound, failing = worst[name, kind]
            cells[name, kind] = f"{bound:+.3f}" + (f", {failing} failing" if failing else "")
    return cells


# ----------------------------------------------------------------------------
# Density windows
# ----------------------------------------------------------------------------
def read_density(path, gds, build, level):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        lines = stream.read().splitlines()
    match = re.match(r"# (.+), cell (\S+), windows of ", lines[0] if lines else "")
    if not match:
        raise InputError(f"{path}:1: header not understood")

    # A build's own run names its GDS below build/ of its checkout.
    named = match.group(1)
    if not os.path.isabs(named) and named.startswith("build/"):
        named = os.path.join(build, named[len("build/"):])
    if match.group(2) != level or os.path.realpath(named) != os.path.realpath(gds):
        raise InputError(f"{path}: measures {match.group(1)}, cell {match.group(2)}, not {gds}")
    if os.path.getmtime(path) < os.path.getmtime(gds):
        raise InputError(f"{path} is older than {gds}")

    cells = {}
    for index, line in enumerate(lines[1:], start=2):
        if line.startswith("layer ") or set(line) == {"-"}:
            continue
        row = re.fullmatch(r"(\S+) +([0-9.]+)% +([0-9.]+)% +([0-9.]+)% +\(-?[0-9.]+,-?[0-9.]+\) \+[0-9]+", line)
        if not row or row.group(1) not in DENSITY_LAYERS or row.group(1) in cells:
            raise InputError(f"{path}:{index}: line not understood: {line}")
        cells[row.group(1)] = f"{float(row.group(3)):.1f} / {float(row.group(4)):.1f}"
    missing = [layer for layer in DENSITY_LAYERS if layer not in cells]
    if missing:
        raise InputError(f"{path}: no row of {', '.join(missing)}")
    return cells


# ----------------------------------------------------------------------------
# Current density
# ----------------------------------------------------------------------------
CURRENT_ROW = re.compile(r"(\S+) +(\S+) +(\S+(?: \(macro pin\)| tap)?) +([0-9.]+) +([0-9.]+) +([0-9.]+)  "
                         r"(.+?) +\(-?[0-9.]+, -?[0-9.]+\) +([0-9]+)")


def read_current(path, level):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    with open(path) as stream:
        lines = stream.read().splitlines()

    worst = {}
    table = False
    verdict = None
    for index, line in enumerate(lines, start=1):
        if line.startswith("level ") and "share %" in line:
            table = True
        elif line.startswith(f"current_density: PASS {level}:") or \
                re.match(rf"current_density: FAIL {level}: [0-9]+ pieces over their limit$", line):
            verdict = line
        elif line.startswith("current_density: FAIL"):
            raise InputError(f"{path}:{index}: {line}")
        elif line.startswith("current_density: ") or line.startswith("  no metal under"):
            continue
        elif table and verdict is None:
            row = CURRENT_ROW.fullmatch(line)
            layer = row.group(3).split()[0] if row else None
            if not row or row.group(1) != level or layer not in CURRENT_LAYERS:
                raise InputError(f"{path}:{index}: line not understood: {line}")
            share = float(row.group(4))
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, row.group(2))
        else:
            raise InputError(f"{path}:{index}: line not understood: {line}")
    if not table or not worst:
        raise InputError(f"{path}: no table of pieces")
    if verdict is None:
        raise InputError(f"{path}: no closing PASS or FAIL line")
    return {layer: f"{share:.1f} ({net})" for layer, (share, net) in worst.items()}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def table(labels, columns):
    def cell(column, section, key=None):
        value = columns[column][section]
        if value is None:
            return NOT_RUN
        if key is None:
            return value
        return value.get(key, ABSENT)

    order = [(level, label) for level, _, _ in LEVELS for label in labels]
    # Modes and rails in the order of the level that has the most
    modes = []
    rails = []
    for column in sorted(order, key=lambda c: -len(columns[c]["slack"] or {})):
        for _, mode in columns[column]["slack"] or {}:
            if mode not in modes:
                modes.append(mode)
        for rail in columns[column]["ir"] or {}:
            if rail not in rails:
                rails.append(rail)
    layers = [layer for layer in CURRENT_LAYERS if any(layer in columns[c]["current"] for c in order)]

    rows = [("Sign-off verdict", [cell(c, "verdict") for c in order])]
    for kind in ("setup", "hold"):
        for mode in modes:
            rows.append((f"{kind.capitalize()} slack, {mode} (ns)", [cell(c, "slack", (kind, mode)) for c in order]))
    for kind in ("setup", "hold"):
        rows.append((f"Crosstalk bound, {kind} (ns)", [cell(c, "crosstalk", kind) for c in order]))
    rows.append(("DRC rules run", [cell(c, "rules") for c in order]))
    rows.append(("DRC markers", [cell(c, "markers") for c in order]))
    rows.append(("Density rules in sign-off", [cell(c, "density") for c in order]))
    for layer in DENSITY_LAYERS:
        rows.append((f"Density {layer}, windows (%)", [cell(c, "windows", layer) for c in order]))
    for layer in layers:
        rows.append((f"Current density {layer} (%)", [cell(c, "current", layer) for c in order]))
    for rail in rails:
        rows.append((f"Static IR drop {rail} (%)", [cell(c, "ir", rail) for c in order]))
    rows.append(("Power, workload (mW)", [cell(c, "power") for c in order]))
    rows.append(("Synthesized cells", [cell(c, "synthesized") for c in order]))
    rows.append(("Placed cells", [cell(c, "placed") for c in order]))
    rows.append(("Utilization (%)", [cell(c, "utilization") for c in order]))

    titles = ["Figure"] + [f"{title} {label}" for _, _, title in LEVELS for label in labels]
    widths = [max(len(text) for text in [titles[i]] + [row[0] if i == 0 else row[1][i - 1] for row in rows])
              for i in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)

    def line(texts):
        return "  ".join(text.ljust(width) for text, width in zip(texts, widths)).rstrip()

    text = [rule, line(titles), rule]
    text += [line([name] + values) for name, values in rows]
    text.append(rule)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("LABEL", "BUILD", "DENSITY", "CURRENT"),
                        help="a release's label, build folder, density folder and current-density folder")
    arguments = parser.parse_args()
    if len(arguments.release) != 2:
        parser.error("give --release twice, the older first")

    errors = []
    columns = {}
    labels = []
    for label, build, density, current in arguments.release:
        labels.append(label)
        try:
            crosstalk = read_crosstalk(os.path.join(build, "crosstalk", "table.txt"))
        except InputError as error:
            errors.append(str(error))
            crosstalk = None
        for level, name, _ in LEVELS:
            column = {"crosstalk": crosstalk and {kind: crosstalk[name, kind] for kind in ("setup", "hold")}}
            gds = os.path.join(build, level, "layout", "6_final.gds")
            readers = ((None, lambda: report_cells(os.path.join(build, "signoff", level, "report.json"), level)),
                       ("windows", lambda: read_density(os.path.join(density, f"{level}.txt"), gds, build, level)),
                       ("current", lambda: read_current(os.path.join(current, level, "report.txt"), level)))
            for key, reader in readers:
                try:
                    if key is None:
                        column.update(reader())
                    else:
                        column[key] = reader()
                except InputError as error:
                    errors.append(str(error))
            columns[level, label] = column

    if errors:
        for error in errors:
            print(f"release_compare: FAIL {error}", file=sys.stderr)
        return 2

    print(f".. Generated by scripts/release_compare.py (make release-compare), "
          f"Release {labels[0]} against Release {labels[1]}.")
    print()
    print("\n".join(table(labels, columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
