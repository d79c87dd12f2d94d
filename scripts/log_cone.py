# ============================================================================
# log_cone.py
# Error-log load cone of the top against its spares
# ============================================================================
#
# Run as: python3 scripts/log_cone.py NETLIST DEF [MAX_WIRE_UM]

import collections
import math
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
BANK_OUTPUTS = ("evt_", "rsp", "saf", "bist", "credit", "scan", "ecc")
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")
TWO_INPUT = ("nand2_1", "nor2_1", "mux2_1")


def fail(message):
    print(f"log_cone: FAIL {message}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: log_cone.py NETLIST DEF [MAX_WIRE_UM]")
netlist_file, def_file = sys.argv[1], sys.argv[2]
max_wire_um = float(sys.argv[3]) if len(sys.argv) > 3 else 1100.0

# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------
text = open(netlist_file).read()
cells = {}
for match in re.finditer(r"\n\s*(sg13g2_\w+|mfe_bank)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
    cells[name.lstrip("\\")] = (master, pins)
if not cells:
    fail(f"no cells read from {netlist_file}")

driver = {}
loads = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or (master == "mfe_bank" and pin.startswith(BANK_OUTPUTS)):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

place = {}
for line in open(def_file):
    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
    if match:
        place[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
if not place:
    fail(f"no placed cells in {def_file}")


def output_net(name):
    pins = cells[name][1]
    return next((pins[pin] for pin in ("X", "Y", "Q") if pin in pins), None)


def is_register(master):
    return "dfr" in master or master == "mfe_bank"


def endpoints(net, seen):
    found = set()
    for name, pin in loads.get(net, []):
        if name in seen or pin == "SCD":
            continue
        seen.add(name)
        master = cells[name][0]
        if is_register(master):
            found.add(name)
            continue
        out = output_net(name)
        if out:
            found |= endpoints(out, seen)
    return found


def log_bits(names, bank):
    bits = set()
    for name in names:
        match = re.search(r"ecc_log_q\[(\d+)\]", name)
        if match and int(match.group(1)) // 32 == bank:
            bits.add(int(match.group(1)) % 32)
    return bits


def register(pattern):
    found = [name for name in cells if name.startswith(pattern)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
clusters = collections.defaultdict(lambda: collections.Counter())
cluster_place = {}
for name, (master, _) in cells.items():
    match = re.match(r"spare_([a-z]+\d+)_(\w+?)_\d+$", name)
    if match and name in place:
        clusters[match.group(1)][match.group(2)] += 1
        cluster_place.setdefault(match.group(1), []).append(place[name])
if not clusters:
    fail("no spare cells found")
centre = {key: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
          for key, spots in cluster_place.items()}

# ----------------------------------------------------------------------------
# Each bank's event-valid tree
# ----------------------------------------------------------------------------
rows = []
needs_total = 0
log_spots = []
for bank in range(4):
    root = register(f"status_evt_valid[{bank}]")
    polarity = {cells[root][1]["Q"]: 0}
    order = [cells[root][1]["Q"]]
    for net in order:
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith(REPEATERS) and pin == "A":
                polarity[output_net(name)] = polarity[net] ^ master.startswith("sg13g2_inv")
                order.append(output_net(name))

    # Gates on the tree, by what they reach
    log_only, shared, hold_gate = [], [], None
    for net in order:
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if master.startswith(REPEATERS) or pin == "SCD":
                continue
            reached = endpoints(output_net(name), set()) if output_net(name) else {name}
            bits = log_bits(reached, bank)
            if not bits:
                continue
            if len(bits) == 32:
                hold_gate = (name, master)
            if all(log_bits({item}, bank) for item in reached):
                log_only.append(name)
            else:
                shared.append((name, master, sorted(bits)))
    if hold_gate is None:
        fail(f"bank {bank}: no gate of the tree reaches all 32 log bits")

    # Two-input spares of the fix: the held condition (one more where the
    # clear decode comes as two signals), the gate in the tree, and the
    # bit-29 term of the shared corrected gate.
    hold_master = hold_gate[1]
    clear_gates = 1 if hold_master.startswith("sg13g2_nand2") else 2
    bit29 = sum(1 for _, _, bits in shared if 29 in bits)
    needs = clear_gates + 1 + bit29
    needs_total += needs
    spot = place[register(f"u_regs/ecc_log_q[{32 * bank + 30}]")]
    log_spots.append(spot)
    rows.append((bank, root, len(order), len(log_only), len(shared), hold_gate[0], hold_master, needs, spot))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
print("bank  tree nets  log-only gates  shared gates  hold gate                     two-input spares")
for bank, root, nets, only, mixed, hold, master, needs, spot in rows:
    print(f"{bank:<4}  {nets:<9}  {only:<14}  {mixed:<12}  {hold + ' ' + master.replace('sg13g2_', ''):<28}  {needs}")
print(f"two-input spares needed: {needs_total}")

middle = (sum(x for x, _ in log_spots) / 4, sum(y for _, y in log_spots) / 4)
reach = 0
print(f"clusters by distance from the logs' held bits at ({middle[0]:.0f}, {middle[1]:.0f}) um:")
for key in sorted(centre, key=lambda key: math.dist(centre[key], middle)):
    distance = math.dist(centre[key], middle)
    count = sum(clusters[key][cell] for cell in TWO_INPUT)
    within = distance <= max_wire_um
    reach += count if within else 0
    print(f"  {key:<8} {distance:7.0f} um  two-input {count}  {'in reach' if within else 'out of reach'}")
print(f"two-input spares in reach ({max_wire_um:.0f} um): {reach}")
print("log_cone: " + ("the spares in reach carry the fix" if reach >= needs_total
                      else f"the spares in reach lack {needs_total - reach} two-input gates"))
