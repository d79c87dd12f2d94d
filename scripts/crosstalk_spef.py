#!/usr/bin/env python3
# ============================================================================
# crosstalk_spef.py
# Coupled SPEF to grounded bounds and coupling ranking
# ============================================================================

import argparse
import sys
from collections import defaultdict


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_sections(path):
    """Yields ('header', lines) once, then ('net', lines) for every *D_NET."""
    with open(path) as stream:
        header = []
        net = None
        for number, line in enumerate(stream, 1):
            if net is None:
                if line.startswith("*D_NET"):
                    if header is not None:
                        yield "header", header
                        header = None
                    net = [(number, line)]
                elif header is not None:
                    header.append(line)
                elif line.strip():
                    raise SpefError(f"{path}:{number}: text between nets: {line.strip()}")
            else:
                net.append((number, line))
                if line.startswith("*END"):
                    yield "net", net
                    net = None
        if net is not None:
            raise SpefError(f"{path}: last net has no *END")
        if header is not None:
            raise SpefError(f"{path}: no *D_NET at all")


def name_map(header):
    names = {}
    in_map = False
    for line in header:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields:
                in_map = False
    return names


def split_net(path, lines):
    """Returns the net's id, its stated total, connections, caps and the rest."""
    head_number, head = lines[0]
    fields = head.split()
    if len(fields) != 3:
        raise SpefError(f"{path}:{head_number}: {head.strip()}")
    net_id = fields[1]
    total = float(fields[2])
    section = None
    connections = []
    grounds = []
    couplings = []
    resistors = []
    for number, line in lines[1:]:
        text = line.strip()
        if text in ("*CONN", "*CAP", "*RES"):
            section = text
            continue
        if text == "*END":
            break
        if not text:
            continue
        parts = text.split()
        if section == "*CONN" and parts[0] in ("*P", "*I") and len(parts) >= 3:
            connections.append((parts[1], line))
        elif section == "*CAP" and len(parts) == 3:
            grounds.append((parts[1], float(parts[2])))
        elif section == "*CAP" and len(parts) == 4:
            couplings.append((parts[1], parts[2], float(parts[3])))
        elif section == "*RES" and len(parts) == 4:
            resistors.append(line)
        else:
            raise SpefError(f"{path}:{number}: line not understood: {text}")
    return net_id, total, connections, grounds, couplings, resistors


# ----------------------------------------------------------------------------
# Transformation
# ----------------------------------------------------------------------------
def write_net(stream, net_id, connections, grounds):
    stream.write(f"*D_NET {net_id} {sum(grounds.values()):.6g}\n*CONN\n")
    for _, line in connections:
        stream.write(line)
    stream.write("*CAP\n")
    for index, (node, cap) in enumerate(grounds.items(), 1):
        stream.write(f"{index} {node} {cap:.6g}\n")


def transform(args):
    # Pins and ports to their nets, for the coupling partners
    pin_net = {}
    names = {}
    for kind, lines in read_sections(args.spef):
        if kind == "header":
            names = name_map(lines)
            if not any(line.startswith("*C_UNIT 1 PF") for line in lines):
                raise SpefError(f"{args.spef}: no *C_UNIT of 1 PF")
            continue
        net_id, _, connections, _, _, _ = split_net(args.spef, lines)
        for node, _ in connections:
            pin_net[node] = net_id

    def net_of(node):
        if node in pin_net:
            return pin_net[node]
        return node.split(":")[0]

    level = args.level
    setup = open(f"{args.out}/{level}_setup.spef", "w")
    hold = open(f"{args.out}/{level}_hold.spef", "w")
    stats = {}
    pair_sides = defaultdict(lambda: [0.0, 0.0])
    coupling_count = 0

    for kind, lines in read_sections(args.spef):
        if kind == "header":
            for stream in (setup, hold):
                stream.writelines(lines)
            continue
        net_id, total, connections, grounds, couplings, resistors = split_net(args.spef, lines)
        local = {node for node, _ in connections} | {node for node, _ in grounds}

        setup_caps = defaultdict(float)
        hold_caps = defaultdict(float)
        for node, cap in grounds:
            setup_caps[node] += cap
            hold_caps[node] += cap

        # Each coupling is listed under both of its nets, so each side takes
        # its own share to ground here.
        partners = defaultdict(float)
        for first, second, cap in couplings:
            if first in local or net_of(first) == net_id:
                own, other = first, second
            elif second in local or net_of(second) == net_id:
                own, other = second, first
            else:
                raise SpefError(f"{args.spef}: coupling {first} {second} touches no node of {net_id}")
            setup_caps[own] += args.miller * cap
            partner = net_of(other)
            partners[partner] += cap
            side = 0 if net_id < partner else 1
            pair_sides[tuple(sorted((net_id, partner)))][side] += cap
            coupling_count += 1

        # The stated total can differ from the sum of the listed capacitors
        # by up to 0.15% (net6789 at the top), so a net fails at 1%.
        ground = sum(cap for _, cap in grounds)
        coupled = sum(partners.values())
        if abs(ground + coupled - total) > 1e-6 + 0.01 * total:
            raise SpefError(f"{args.spef}: {net_id} states {total} pF but holds {ground + coupled} pF")
        stats[net_id] = (total, coupled, partners)

        for stream, caps in ((setup, setup_caps), (hold, hold_caps)):
            write_net(stream, net_id, connections, caps)
            if resistors:
                stream.write("*RES\n")
                stream.writelines(resistors)
            stream.write("*END\n\n")

    setup.close()
    hold.close()

    # ------------------------------------------------------------------------
    # Checks of the coupling list
    # ------------------------------------------------------------------------
    if coupling_count == 0:
        raise SpefError(f"{args.spef}: no coupling capacitance")
    one_sided = []
    for pair, (low, high) in pair_sides.items():
        if abs(low - high) > 1e-9 + 1e-3 * max(low, high):
            one_sided.append(pair)
    if one_sided:
        pair = one_sided[0]
        raise SpefError(f"{args.spef}: {len(one_sided)} couplings differ between their two nets, "
                        f"first {names.get(pair[0], pair[0])} and {names.get(pair[1], pair[1])}")

    return names, stats, coupling_count


# ----------------------------------------------------------------------------
# Routed lengths from the DEF
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def wire_lengths(path):
    """Returns {net: {layer: um}} of the routed signal nets."""
    lengths = {}
    scale = None
    in_nets = False
    net = None
    tokens = []

    def finish():
        layers = defaultdict(float)
        layer = None
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "RECT":
                index += 7
                continue
            if token == "(" and layer is not None:
                end = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    layers[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
                index = end + 1
                continue
            index += 1
        lengths[plain(net)] = dict(layers)

    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                fields = line.split()
                if fields[:1] == ["-"]:
                    if net is not None:
                        raise SpefError(f"{path}: net {net} has no closing ;")
                    net = fields[1]
                    tokens = fields[2:]
                elif net is not None:
                    tokens.extend(fields)
                if net is not None and tokens and tokens[-1] == ";":
                    finish()
                    net = None
    if scale is None or not lengths:
        raise SpefError(f"{path}: no units or no routed nets")
    return lengths


def layer_text(layers):
    order = sorted(layers.items(), key=lambda item: -item[1])
    return " ".join(f"{layer}:{um:.0f}" for layer, um in order if um >= 1.0) or "-"


# ----------------------------------------------------------------------------
# Ranking
# ----------------------------------------------------------------------------
def write_ranking(args, names, stats, coupling_count, lengths):
    total_cap = sum(total for total, _, _ in stats.values())
    total_coupling = sum(coupled for _, coupled, _ in stats.values())
    coupled_nets = sum(1 for _, coupled, _ in stats.values() if coupled > 0)

    def name(net_id):
        return plain(names.get(net_id, net_id))

    def columns(net_id):
        total, coupled, partners = stats[net_id]
        largest = sorted(partners.items(), key=lambda item: -item[1])[:3]
        return [name(net_id), f"{1000 * total:.2f}", f"{1000 * coupled:.2f}", f"{coupled / total:.3f}",
                layer_text(lengths.get(name(net_id), {})),
                ", ".join(f"{name(other)}:{1000 * cap:.2f}" for other, cap in largest)]

    row = "{:<6} {:<44} {:>9} {:>11} {:>6}  {:<56} {}"
    heading = ["net", "total_fF", "coupling_fF", "share", "routed um by layer", "largest partners fF"]

    def table(stream, title, order):
        stream.write(f"\n{title}\n")
        stream.write(row.format("rank", *heading) + "\n")
        for rank, net_id in enumerate(order[:args.count], 1):
            stream.write(row.format(rank, *columns(net_id)) + "\n")

    missing = [name(net_id) for net_id in stats if name(net_id) not in lengths]
    if len(missing) > 0.01 * len(stats):
        raise SpefError(f"{len(missing)} nets of the SPEF are not in the DEF, first {missing[0]}")

    with open(f"{args.out}/{args.level}_coupling.txt", "w") as stream:
        stream.write(f"level {args.level}\n")
        stream.write(f"nets {len(stats)}, coupled nets {coupled_nets}, couplings {coupling_count}\n")
        stream.write(f"capacitance {1000 * total_cap:.1f} fF, coupling {1000 * total_coupling:.1f} fF "
                     f"({total_coupling / total_cap:.3f})\n")
        by_cap = sorted(stats, key=lambda net_id: -stats[net_id][1])
        table(stream, "Largest coupling capacitance", by_cap)
        large = [net_id for net_id in stats if 1000 * stats[net_id][0] >= args.min_total_ff]
        by_share = sorted(large, key=lambda net_id: -stats[net_id][1] / stats[net_id][0])
        table(stream, f"Largest coupling share, nets of {args.min_total_ff:g} fF or more", by_share)

    # Every net, for looking up those of a failing path
    with open(f"{args.out}/{args.level}_nets.tsv", "w") as stream:
        stream.write("\t".join(heading) + "\n")
        for net_id in sorted(stats, key=name):
            stream.write("\t".join(columns(net_id)) + "\n")

    print(f"crosstalk_spef: {args.level} {len(stats)} nets, {coupling_count} couplings, "
          f"coupling {1000 * total_coupling:.1f} fF of {1000 * total_cap:.1f} fF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--miller", type=float, required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--min-total-ff", type=float, default=10.0)
    args = parser.parse_args()
    try:
        names, stats, coupling_count = transform(args)
        write_ranking(args, names, stats, coupling_count, wire_lengths(args.def_file))
    except (SpefError, OSError, ValueError) as error:
        print(f"crosstalk_spef: FAIL {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
