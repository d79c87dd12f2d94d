#!/usr/bin/env python3
# ============================================================================
# crosstalk_nets.py
# Nets of failing bound paths with their routing
# ============================================================================

import glob
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as stream:
        heading = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(heading):
                sys.exit(f"crosstalk_nets: FAIL {path}: line not understood: {line.strip()}")
            nets[fields[0]] = fields[1:]
    return heading, nets


def failing_paths(path):
    """Returns {endpoint: (slack, nets)} of the worst path to each endpoint."""
    # The Endpoint line names only the instance of a macro, so the last pin
    # of the data path stands for the endpoint.
    ends = {}
    endpoint = None
    nets = []
    arrived = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            pin = re.search(r" [\^v] (\S+)", line)
            if text.startswith("Startpoint:"):
                endpoint, nets, arrived = None, [], False
            elif text.endswith("data arrival time"):
                arrived = True
            elif pin and not arrived:
                endpoint = pin.group(1)
            elif text.endswith("(net)") and not arrived:
                nets.append(text[:-len("(net)")].strip())
            elif text.endswith("slack (VIOLATED)"):
                if endpoint is None or not nets:
                    sys.exit(f"crosstalk_nets: FAIL {path}: path without endpoint or nets before {text}")
                slack = float(text.split()[0])
                if endpoint not in ends or slack < ends[endpoint][0]:
                    ends[endpoint] = (slack, nets)
                endpoint = None
    if not ends:
        sys.exit(f"crosstalk_nets: FAIL {path}: no failing path")
    return ends


def main():
    out = sys.argv[1]
    heading, bank = read_nets(f"{out}/mfe_bank_nets.tsv")
    _, top = read_nets(f"{out}/kittiwake_mfe_nets.tsv")

    row = "{:<48} {:>9} {:>8} {:>9} {:>11} {:>6}  {:<56} {}\n"
    for failing in sorted(glob.glob(f"{out}/*.failing")):
        flat = failing.split("/")[-1].startswith("flat_")
        counts = {}
        for slack, nets in failing_paths(failing).values():
            for net in set(nets):
                count, worst = counts.get(net, (0, slack))
                counts[net] = (count + 1, min(worst, slack))
        rows = []
        for net, (count, slack) in counts.items():
            plain = net.replace("\\", "")
            copy = re.match(r"(u_bank\d+)/(.*)", plain) if flat else None
            table, key = (bank, copy.group(2)) if copy else ((top, plain) if flat else (bank, plain))
            if key not in table:
                sys.exit(f"crosstalk_nets: FAIL {failing}: {net} is in no net table")
            rows.append((-count, slack, plain, table[key]))
        with open(failing + ".txt", "w") as stream:
            stream.write(row.format("net", "endpoints", "worst", *heading[1:]))
            for negative_count, slack, net, values in sorted(rows):
                stream.write(row.format(net, -negative_count, f"{slack:.3f}", *values))
        print(f"crosstalk_nets: {len(rows)} nets on failing paths in {failing}.txt")


if __name__ == "__main__":
    main()
