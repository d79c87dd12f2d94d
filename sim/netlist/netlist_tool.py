#!/usr/bin/env python3
# ============================================================================
# netlist_tool.py
# Netlist queries, broken cases and state lists for benches
# ============================================================================

import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
MACRO = re.compile(r"^RM_IHPSG13_(1P|2P)_(\d+)x(\d+)")


def fail(message):
    raise SystemExit("netlist_tool: " + message)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def modules(text):
    """Instances of every module as (cell, name) pairs, in file order."""
    found = {}
    starts = list(MODULE.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        found[match.group(1)] = [(cell, name.lstrip("\\"))
                                 for cell, name in INSTANCE.findall(body) if cell not in KEYWORDS]
    if not found:
        fail("no module in netlist")
    return found


def top_module(found):
    used = {cell for instances in found.values() for cell, _ in instances}
    tops = [name for name in found if name not in used]
    if len(tops) != 1:
        fail("netlist has %d top modules" % len(tops))
    return tops[0]


def bench_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def leaves(found, module, path, stop=()):
    """Every leaf instance under module as (cell, path), hierarchical paths in
    bench form. Modules named in stop are leaves too."""
    result = []
    for cell, name in found.get(module, []):
        child = path + [bench_name(name)]
        if cell in found and cell not in stop:
            result.extend(leaves(found, cell, child, stop))
        else:
            result.append((cell, child))
    return result


# ----------------------------------------------------------------------------
# find
# ----------------------------------------------------------------------------
def raw_name(path):
    return ".".join(part.strip().lstrip("\\") for part in path)


def find(netlist, pattern):
    found = modules(open(netlist).read())
    matches = [path for cell, path in leaves(found, top_module(found), [])
               if re.fullmatch(pattern, raw_name(path))]
    if len(matches) != 1:
        fail("%d instances match %s in %s" % (len(matches), pattern, netlist))
    print(".".join(matches[0]))


# ----------------------------------------------------------------------------
# apply
# ----------------------------------------------------------------------------
def instance_start(text, pattern):
    starts = [match.start() for match in INSTANCE.finditer(text)
              if match.group(1) not in KEYWORDS and re.fullmatch(pattern, match.group(2).lstrip("\\"))]
    if len(starts) != 1:
        fail("%d instances match %s" % (len(starts), pattern))
    return starts[0]


def pin_span(text, start, pin):
    """Span of the connection inside .PIN( ... ) of the instance at start."""
    end = text.index(";", start)
    match = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, start, end)
    if not match:
        fail("no pin %s on the instance at offset %d" % (pin, start))
    depth = 1
    position = match.end()
    while depth:
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def replace_pin(text, name, pin, value):
    start = instance_start(text, name)
    bit = None
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if bus:
        pin, bit = bus.group(1), int(bus.group(2))
    left, right = pin_span(text, start, pin)
    if bit is None:
        new = value
    else:
        connection = text[left:right].strip()
        items = [item.strip() for item in connection[1:-1].split(",")] if connection.startswith("{") else []
        if bit >= len(items):
            fail("%s.%s is not a concatenation of %d bits or more" % (name, pin, bit + 1))
        items[len(items) - 1 - bit] = value
        new = "{" + ",\n    ".join(items) + "}"
    return text[:left] + new + text[right:]


def source_net(text, name, pin):
    left, right = pin_span(text, instance_start(text, name), pin)
    net = text[left:right].strip()
    if not net or net.startswith("{"):
        fail("%s.%s has no single net" % (name, pin))
    return net


def apply_case(netlist, case, output):
    text = open(netlist).read()
    edits = 0
    for number, line in enumerate(open(case), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "tie" and len(words) == 4 and words[3] in ("0", "1"):
            text = replace_pin(text, words[1], words[2], "1'b" + words[3])
        elif words[0] == "connect" and len(words) == 5:
            text = replace_pin(text, words[1], words[2], source_net(text, words[3], words[4]))
        else:
            fail("%s:%d: unreadable edit" % (case, number))
        edits += 1
    if edits == 0:
        fail("%s holds no edit" % case)
    open(output, "w").write(text)
    print("netlist_tool: %d edits from %s" % (edits, case))


# ----------------------------------------------------------------------------
# chains
# ----------------------------------------------------------------------------
def report_lengths(report, key):
    for line in open(report):
        words = line.split()
        if words and words[0] == key:
            return [int(word) for word in words[1:]]
    fail("no line %s in %s" % (key, report))


def chains(arguments):
    bank = report_lengths(arguments[0], "lengths")
    if len(arguments) == 1:
        print(",".join("%d:%d:%d" % (chain, chain, length) for chain, length in enumerate(bank)))
        return
    top_report, core_ports, apb_ports = arguments[1:]
    result = []
    # Four banks share the bank's scan inputs and own consecutive outputs
    for index in range(4):
        for chain, length in enumerate(bank):
            result.append("%d:%d:%d" % (chain, index * len(bank) + chain, length))
    for key, ports in (("core", core_ports), ("apb", apb_ports)):
        lengths = report_lengths(top_report, key)
        pairs = [pair.split(":") for pair in ports.split(",")]
        if len(pairs) != len(lengths):
            fail("%d %s chains in %s, %d port pairs given" % (len(lengths), key, top_report, len(pairs)))
        result.extend("%s:%s:%d" % (pair[0], pair[1], length) for pair, length in zip(pairs, lengths))
    print(",".join(result))


# ----------------------------------------------------------------------------
# watch
# ----------------------------------------------------------------------------
def flop_list(name, paths):
    lines = ["localparam int %sFlops = %d;" % (name, len(paths)),
             "logic [%sFlops-1:0] %s_state;" % (name, name.lower()),
             "string %s_names [%sFlops];" % (name.lower(), name)]
    for index, path in enumerate(paths):
        lines.append("assign %s_state[%d] = %s.Q;" % (name.lower(), index, ".".join(path)))
    lines.append("initial begin")
    for index, path in enumerate(paths):
        lines.append('  %s_names[%d] = "%s";' % (name.lower(), index, raw_name(path[1:])))
    lines.append("end")
    return lines


def watch(netlist, output, patterns):
    found = modules(open(netlist).read())
    flops = [path for cell, path in leaves(found, top_module(found), ["dut"]) if FLOP.match(cell)]
    watched = []
    for pattern in patterns:
        matches = [path for path in flops if re.fullmatch(pattern, raw_name(path[1:]))]
        if not matches:
            fail("no flop matches %s in %s" % (pattern, netlist))
        watched.extend(matches)
    lines = ["// Written by sim/netlist/netlist_tool.py from %s" % netlist, ""]
    open(output, "w").write("\n".join(lines + flop_list("Watch", watched)) + "\n")
    print("netlist_tool: %d flops watched: %s" % (len(watched), " ".join(raw_name(path[1:]) for path in watched)))


# ----------------------------------------------------------------------------
# state
# ----------------------------------------------------------------------------
def state(top_netlist, bank_netlist, switched, output):
    top = modules(open(top_netlist).read())
    bank = modules(open(bank_netlist).read())
    switched = switched.split(",")
    top_name = top_module(top)
    bank_name = top_module(bank)

    top_leaves = leaves(top, top_name, ["dut"], stop=(bank_name,))
    banks = [path for cell, path in top_leaves if cell == bank_name]
    bank_leaves = leaves(bank, bank_name, [])
    missing = [name for name in switched if ["dut", name] not in banks]
    if len(banks) == 0 or missing:
        fail("bank instances %s not found in %s" % (",".join(missing) or bank_name, top_netlist))

    always_on = [path for cell, path in top_leaves if FLOP.match(cell)]
    for bank_path in banks:
        if bank_path[-1] in switched:
            continue
        always_on.extend(bank_path + path for cell, path in bank_leaves if FLOP.match(cell))
    cells = [path for cell, path in bank_leaves if SEQUENTIAL.match(cell)]
    macros = [(MACRO.match(cell), path) for cell, path in bank_leaves if MACRO.match(cell)]
    if not always_on or not cells or not macros:
        fail("no flops or macros found")

    lines = ["// Written by sim/netlist/netlist_tool.py from %s and %s" % (top_netlist, bank_netlist), ""]
    lines.extend(flop_list("Aon", always_on))

    # A change of a cell's notifier makes its state unknown, as a timing
    # violation would; a cell held in reset stays at its reset value.
    lines.append("task automatic switched_state_unknown();")
    for value in ("1'b0", "1'b1"):
        for name in switched:
            for path in cells:
                lines.append("  dut.%s.%s.notifier = %s;" % (name, ".".join(path), value))
        lines.append("  #0.001;")
    lines.append("endtask")

    lines.append("task automatic switched_memory_unknown();")
    for name in switched:
        for match, path in macros:
            kind, words = match.group(1), int(match.group(2))
            model = "dut.%s.%s.i_SRAM_%s_behavioral_bm_bist" % (name, ".".join(path), kind)
            array, outputs = ("memory", ["dr_r"]) if kind == "1P" else ("mem_arr", ["dr_a_r", "dr_b_r"])
            lines.append("  for (int word = 0; word < %d; word++) %s.%s[word] = 'x;" % (words, model, array))
            for register in outputs:
                lines.append("  %s.%s = 'x;" % (model, register))
    lines.append("endtask")
    lines.append("localparam int SwitchedCells = %d;" % (len(cells) * len(switched)))
    lines.append("localparam int SwitchedMacros = %d;" % (len(macros) * len(switched)))
    open(output, "w").write("\n".join(lines) + "\n")
    print("netlist_tool: %d always-on flops, %d switched cells, %d switched macros"
          % (len(always_on), len(cells) * len(switched), len(macros) * len(switched)))


USAGE = """Usage:
  netlist_tool.py find NETLIST PATTERN
      print the bench path of the one instance whose name PATTERN matches
  netlist_tool.py apply NETLIST CASE OUTPUT
      write NETLIST with the edits of CASE
  netlist_tool.py chains BANK_REPORT [TOP_REPORT CORE_PORTS APB_PORTS]
      print the expected chains as IN:OUT:LENGTH,... for the bank, or for the
      top with its four banks; PORTS are IN:OUT pairs joined by commas
  netlist_tool.py watch NETLIST OUTPUT PATTERN...
      write the testbench include that lists the flops PATTERN matches, with
      at least one flop for each pattern
  netlist_tool.py state TOP_NETLIST BANK_NETLIST SWITCHED OUTPUT
      write the testbench include that lists the always-on flops and puts
      the switched banks (comma-separated instance names) into the unknown state

Edits of a case file, one a line:
  tie INSTANCE PIN VALUE                  PIN is NAME or NAME[BIT], VALUE 0 or 1
  connect INSTANCE PIN SOURCE SOURCE_PIN  PIN takes the net on SOURCE's SOURCE_PIN

PATTERN, INSTANCE and SOURCE are regular expressions that must match exactly
one whole instance name of the top module, written without the escape.
Flattened names join levels with '.' or '/', which '.' matches either way.
"""


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "find":
        find(arguments[1], arguments[2])
    elif len(arguments) == 4 and arguments[0] == "apply":
        apply_case(*arguments[1:])
    elif len(arguments) in (2, 5) and arguments[0] == "chains":
        chains(arguments[1:])
    elif len(arguments) >= 4 and arguments[0] == "watch":
        watch(arguments[1], arguments[2], arguments[3:])
    elif len(arguments) == 5 and arguments[0] == "state":
        state(*arguments[1:])
    else:
        raise SystemExit(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
