#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py
# Hand-off read against the sign-off figures
# ============================================================================
"""Usage: handoff_compare.py REPORT LAYOUT_DEF SDC_DIR TOLERANCE_PS MODES CORNERS TABLE READ_FILE...

Every mode and corner must have a read line under the label "signoff",
within TOLERANCE_PS of the report's figure on setup and on hold. Lines under
the label "kit" are shown beside them and not held to the tolerance.
"""

import json
import os
import re
import sys

LINE = re.compile(r"^handoff_read: (\S+) (\S+) (\S+) setup (\S+) hold (\S+) unannotated (\d+)$")


def main():
    if len(sys.argv) < 9:
        print(__doc__.strip())
        return 2
    report_path, def_path, sdc_dir, tolerance, modes, corners, table_path = sys.argv[1:8]
    tolerance = float(tolerance)
    modes = modes.split()
    corners = corners.split()
    failures = []

    with open(report_path) as stream:
        figures = json.load(stream)["figures"]
    if os.path.getmtime(report_path) < os.path.getmtime(def_path):
        failures.append(f"{report_path} is older than {def_path}, so sign-off did not time this layout")

    # Constraints edited after the sign-off run explain a difference but do
    # not excuse it: the check passes only once sign-off has timed them.
    newer = sorted(name for name in os.listdir(sdc_dir) if name.endswith(".sdc")
                   and os.path.getmtime(os.path.join(sdc_dir, name)) > os.path.getmtime(report_path))

    read = {}
    for path in sys.argv[8:]:
        if not os.path.isfile(path):
            failures.append(f"no read result {path}")
            continue
        with open(path) as stream:
            lines = [line.strip() for line in stream if line.strip()]
        match = LINE.match(lines[0]) if len(lines) == 1 else None
        if not match:
            failures.append(f"{path}: unparsed result")
            continue
        label, mode, corner, setup, hold, _ = match.groups()
        read[(label, mode, corner)] = (float(setup), float(hold))

    rows = []
    for mode in modes:
        for corner in corners:
            row = [mode, corner]
            for side, index in (("setup", 0), ("hold", 1)):
                key = f"{side}_slack_{mode}_{corner}_ns"
                signed = figures.get(key)
                mine = read.get(("signoff", mode, corner))
                kit = read.get(("kit", mode, corner))
                if signed is None:
                    failures.append(f"report has no {key}")
                if mine is None:
                    failures.append(f"no read of {mode} at {corner}")
                if kit is None:
                    failures.append(f"no read of {mode} at {corner} with the kit's cells")
                if signed is None or mine is None or kit is None:
                    row += ["-"] * 5
                    continue
                difference = (mine[index] - signed) * 1000.0
                if abs(difference) > tolerance:
                    failures.append(f"{side} {mode} {corner}: read {mine[index]:.3f} ns, "
                                    f"sign-off {signed:.3f} ns, {difference:+.1f} ps")
                row += [f"{signed:.3f}", f"{mine[index]:.3f}", f"{difference:+.1f}",
                        f"{kit[index]:.3f}", f"{(kit[index] - signed) * 1000.0:+.1f}"]
            rows.append(row)

    header = ["Mode", "Corner",
              "Setup sign-off", "Setup read", "Diff ps", "Setup kit", "Kit diff ps",
              "Hold sign-off", "Hold read", "Diff ps", "Hold kit", "Kit diff ps"]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    text.append(rule)
    with open(table_path, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))

    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if failures and newer:
        print(f"handoff_compare: note {report_path} predates {', '.join(newer)} in {sdc_dir}")
    if failures:
        return 1
    print(f"handoff_compare: every mode and corner within {tolerance:g} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
