#!/usr/bin/env python3
# ============================================================================
# handoff_model_compare.py
# Block's own timing model against its netlist
# ============================================================================
"""Usage: handoff_model_compare.py REPORT MODEL_PS SIGNOFF_PS TABLE MODE:CORNER:NETLIST:MODEL...

NETLIST and MODEL are the port files of the netlist read and of the model
read of one mode and corner. Every class and every port must agree within
MODEL_PS on setup and on hold, and the netlist read must agree within
SIGNOFF_PS with the port figures that the sign-off report holds.
"""

import json
import re
import sys

CLASSES = ["input_to_register", "register_to_output", "input_to_output"]
SHOWN = 5


def value(text):
    return None if text == "INF" else float(text)


def read_ports(path, failures):
    classes, ports = {}, {}
    try:
        with open(path) as stream:
            lines = [line.split() for line in stream if line.strip()]
    except OSError as error:
        failures.append(f"no port file {path} ({error.strerror})")
        return None
    for words in lines:
        if words[0] == "class" and len(words) == 4:
            classes[words[1]] = (value(words[2]), value(words[3]))
        elif words[0] == "port" and len(words) == 4:
            ports[words[1]] = (value(words[2]), value(words[3]))
        elif words[0] not in ("reference", "clock"):
            failures.append(f"{path}: unparsed line: {' '.join(words)}")
            return None
    missing = [name for name in CLASSES if name not in classes]
    if missing or not ports:
        failures.append(f"{path}: no {', '.join(missing) or 'port'} lines")
        return None
    return classes, ports


def difference(netlist, model):
    """Model minus netlist in ps, 0 where neither has a path, None where one lacks it."""
    if netlist is None and model is None:
        return 0.0
    if netlist is None or model is None:
        return None
    return (model - netlist) * 1000.0


def shown(number):
    return "-" if number is None else f"{number:.3f}"


def signoff_figures(report, mode, corner):
    """Port figures of the report's slack items: outputs always, inputs where the worst path starts at a port."""
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    figures = {}
    for side, check in (("setup", "setup"), ("hold", "hold")):
        text = items.get(f"output_{check}/{mode}/{corner}")
        if text:
            figures[("register_to_output", side)] = float(text.split()[0])
        text = items.get(f"{check}/{mode}/{corner}")
        match = re.match(r"^(\S+) ns .*?, (\S+) to ", text or "")
        if match and "/" not in match.group(2):
            figures[("input_to_register", side)] = float(match.group(1))
    return figures


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip())
        return 2
    report_path, model_ps, signoff_ps, table_path = sys.argv[1:5]
    model_ps, signoff_ps = float(model_ps), float(signoff_ps)
    failures = []
    with open(report_path) as stream:
        report = json.load(stream)

    text = []
    for group in sys.argv[5:]:
        mode, corner, netlist_path, model_path = group.split(":")
        netlist = read_ports(netlist_path, failures)
        model = read_ports(model_path, failures)
        if netlist is None or model is None:
            continue
        signed = signoff_figures(report, mode, corner)

        rows = []
        for name in CLASSES:
            row = [name]
            for side, index in (("setup", 0), ("hold", 1)):
                mine, theirs = netlist[0][name][index], model[0][name][index]
                delta = difference(mine, theirs)
                if delta is None or abs(delta) > model_ps:
                    failures.append(f"{side} {mode} {corner} {name}: netlist {shown(mine)} ns, model {shown(theirs)} ns")
                reference = signed.get((name, side))
                if reference is not None and (mine is None or abs(mine - reference) * 1000.0 > signoff_ps):
                    failures.append(f"{side} {mode} {corner} {name}: netlist {shown(mine)} ns, sign-off {reference:.3f} ns")
                row += [shown(mine), shown(theirs), "-" if delta is None else f"{delta:+.1f}", shown(reference)]
            rows.append(row)

        # Every port on its own, so that a missing or changed arc shows even
        # where it is not the worst of its class.
        over = []
        worst = (0.0, "none")
        for port in sorted(set(netlist[1]) | set(model[1])):
            if port not in netlist[1] or port not in model[1]:
                over.append((float("inf"), f"{port} is in one read only"))
                continue
            for side, index in (("setup", 0), ("hold", 1)):
                delta = difference(netlist[1][port][index], model[1][port][index])
                if delta is None:
                    over.append((float("inf"), f"{port} {side}: netlist {shown(netlist[1][port][index])} ns, "
                                               f"model {shown(model[1][port][index])} ns"))
                else:
                    if abs(delta) > abs(worst[0]):
                        worst = (delta, f"{port} {side} {delta:+.1f} ps")
                    if abs(delta) > model_ps:
                        over.append((abs(delta), f"{port} {side} {delta:+.1f} ps"))
        over.sort(key=lambda item: -item[0])
        if over:
            failures.append(f"{mode} {corner}: {len(over)} port figures differ by over {model_ps:g} ps, "
                            f"worst {'; '.join(item[1] for item in over[:SHOWN])}")

        header = ["Class", "Setup netlist", "Setup model", "Diff ps", "Setup sign-off",
                  "Hold netlist", "Hold model", "Diff ps", "Hold sign-off"]
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        text += [f"{mode} at {corner}, {len(netlist[1])} ports, {len(over)} port figures over {model_ps:g} ps, "
                 f"worst port {worst[1]}", "",
                 rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
        text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
        text += [rule, ""]

    with open(table_path, "w") as stream:
        stream.write("\n".join(text))
    print("\n".join(text))
    for failure in failures:
        print(f"handoff_model_compare: FAIL {failure}")
    if failures:
        return 1
    print(f"handoff_model_compare: every mode and corner within {model_ps:g} ps of the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
