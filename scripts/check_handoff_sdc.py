#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py
# Written constraints against what the mode asked
# ============================================================================
"""Usage: check_handoff_sdc.py ASKED SDC [ASKED SDC ...]

ASKED is the log of the writer session: one line a constraint command, with
the command, the count of objects in its last word and its words.
"""

import re
import sys

# ----------------------------------------------------------------------------
# Words that tie a file to this machine or to the sign-off command
# ----------------------------------------------------------------------------
FORBIDDEN = [
    (re.compile(r"(^|[\s{\[\"'])/(opt|work|var|home|tmp|usr|root|etc)/"), "a path of this machine"),
    (re.compile(r"^\s*(source|read_sdc|include)\b", re.M), "a sourced file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "the sign-off helper"),
    (re.compile(r"\bSIGNOFF_\w+"), "a sign-off variable"),
]


def commands(text):
    """Constraint commands of a written file, continuation lines joined."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.startswith("#")]


def read_asked(path):
    asked = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line")
            asked.append((fields[0], int(fields[1]), fields[2].split()))
    return asked


def derates(words):
    found = set()
    for side in ("-early", "-late"):
        if side in words:
            found.add((side, float(words[words.index(side) + 1])))
    return found


def check(asked_path, sdc_path):
    failures = []
    with open(sdc_path) as stream:
        text = stream.read()
    written = commands(text)
    asked = read_asked(asked_path)
    if not asked:
        failures.append("the writer logged no constraint")

    for pattern, what in FORBIDDEN:
        match = pattern.search(text)
        if match:
            failures.append(f"{what}: {match.group(0).strip()}")
    if not any(line.startswith("set_units ") for line in written):
        failures.append("no set_units line")

    def lines(command, flag=None):
        return [line for line in written
                if line.split()[0] == command and (flag is None or flag in line.split())]

    def calls(command, flag=None):
        return [entry for entry in asked
                if entry[0] == command and (flag is None or flag in entry[2])]

    def compare(what, expected, found):
        if expected != found:
            failures.append(f"{what}: {expected} asked, {found} written")

    # One written line for each object
    for command in ("set_case_analysis", "set_disable_timing", "set_driving_cell", "set_load"):
        compare(command, sum(entry[1] for entry in calls(command)), len(lines(command)))

    # One written line for each clock and side
    compare("set_clock_uncertainty", sum(entry[1] for entry in calls("set_clock_uncertainty")),
            len(lines("set_clock_uncertainty")))

    # One written line for each port and side, both sides where none is named
    for command in ("set_input_delay", "set_output_delay"):
        expected = 0
        for _, count, words in calls(command):
            sides = sum(side in words for side in ("-min", "-max"))
            expected += count * (sides or 2)
        compare(command, expected, len(lines(command)))

    # One written exception for each asked one
    for command in ("create_clock", "create_generated_clock", "set_false_path", "set_multicycle_path",
                    "set_min_delay", "set_max_delay", "set_clock_groups"):
        compare(command, len(calls(command)), len(lines(command)))
    compare("set_max_delay -ignore_clock_latency", len(calls("set_max_delay", "-ignore_clock_latency")),
            len(lines("set_max_delay", "-ignore_clock_latency")))
    compare("set_false_path -hold", len(calls("set_false_path", "-hold")), len(lines("set_false_path", "-hold")))

    # Derates merge where cells and nets share a value.
    asked_derates = set()
    for _, _, words in calls("set_timing_derate"):
        asked_derates |= derates(words)
    written_derates = set()
    for line in lines("set_timing_derate"):
        written_derates |= derates(line.split())
    for side, value in sorted(asked_derates - written_derates):
        failures.append(f"set_timing_derate {side} {value} asked and not written")

    return failures


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        print(__doc__.strip())
        return 2
    failed = 0
    for asked_path, sdc_path in zip(sys.argv[1::2], sys.argv[2::2]):
        try:
            failures = check(asked_path, sdc_path)
        except (OSError, ValueError, IndexError) as error:
            failures = [f"cannot check: {error}"]
        for failure in failures:
            print(f"FAIL {sdc_path}: {failure}")
        if failures:
            failed += 1
        else:
            print(f"PASS {sdc_path}")
    total = (len(sys.argv) - 1) // 2
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
