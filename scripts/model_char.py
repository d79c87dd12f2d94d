#!/usr/bin/env python3
# ============================================================================
# model_char.py
# Block timing model with its tables from the open timer
# ============================================================================
"""Usage:
  model_char.py plan LIB SDC PLAN
  model_char.py columns PLAN
  model_char.py fill LIB SDC FIGURES OUT

The layout tool writes the block's timing model (LIB) from its own timer,
whose delay calculation differs from sign-off's on a few arcs. This keeps
that model's pins, capacitances, arcs and table points, and takes every
value of its input check tables (setup_rising, hold_rising) and of its
clock-to-output tables (rising_edge) from the open timer's (OpenSTA) figures at
the same points (model_char.tcl).

plan writes the table points that model_char.tcl sweeps, columns prints
how many table columns the plan has (one model_char.tcl session each), and
fill writes OUT from the sessions' figures, joined in FIGURES.

The conventions are those of the layout tool's model, which the model read
(handoff_model_read.tcl) times:
  - a check arc counts from the clock pin, with the mode's derates and no
    clock uncertainty: setup = T - slack, hold = -slack, where T is the
    capturing clock's period, or the set_max_delay value where one applies
    to the path;
  - a clock-to-output arc holds the nominal delay from the clock pin: the
    arrival under the mode's derate divided by that derate;
  - the group with an sdf_cond holds the early times, the other the late;
  - an output's table load is the load on the port.
A table point where the timer finds no path keeps the layout tool's value,
and is counted.
"""

import re
import sys

CHECKS = {"setup_rising": "max", "hold_rising": "min"}


def fail(message):
    print(f"model_char: FAIL {message}")
    sys.exit(2)


def numbers(text):
    return [float(x) for x in text.replace('"', "").replace("\\", "").replace(",", " ").split()]


def fmt(value):
    return f"{value:.9g}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\n\s*\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indexes = {k: numbers(v) for k, v in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"\s*\)", body)}
        templates[name] = (variables, indexes)
    return templates


def walk(lines):
    """Yields (index, pin, group attributes, table kind, template) for every values line of a timing group."""
    pin = None
    pin_depth = None
    group = None
    table = None
    depth = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match and pin is None and depth >= 2:
            pin = match.group(1)
            pin_depth = depth
        if stripped.startswith("timing()") and pin is not None:
            group = {"depth": depth}
        if group is not None:
            match = re.match(r"(related_pin|timing_type|sdf_cond)\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
            if match:
                group[match.group(1)] = match.group(2)
            match = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
            if match and not stripped.startswith("timing("):
                table = (match.group(1), match.group(2))
            if stripped.startswith("values(") and table is not None:
                yield index, pin, dict(group), table[0], table[1]
        depth += stripped.count("{") - stripped.count("}")
        if group is not None and depth <= group["depth"]:
            group = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
            pin_depth = None


def values_block(lines, index):
    """The lines of one values( ... ); statement that starts at index."""
    end = index
    while not lines[end].rstrip().endswith(");"):
        end += 1
    return end


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
PORTS = r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]"


def read_sdc(path):
    with open(path) as stream:
        text = re.sub(r"\\\n\s*", " ", stream.read())
    periods, clock_ports, port_clock, port_limit, pair_limit = {}, {}, {}, {}, {}
    derates = {}
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+) " + PORTS + r"\s*$", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            clock_ports[match.group(1)] = match.group(3) or match.group(4)
            continue
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{?([^\]}\s]+)\}?\].* " + PORTS + r"\s*$", line)
        if match:
            port_clock[match.group(3) or match.group(4)] = match.group(2)
            continue
        match = re.match(r"set_max_delay (.*) ([\d.]+)\s*$", line)
        if match:
            clause, limit = match.group(1), float(match.group(2))
            clocks = re.findall(r"-(from|to) \[get_clocks \{?([^\]}\s]+)\}?\]", clause)
            if len(clocks) == 2:
                pair_limit[(clocks[0][1], clocks[1][1])] = limit
            else:
                for braced, plain in re.findall(PORTS, clause):
                    port_limit[braced or plain] = limit
            continue
        match = re.match(r"set_timing_derate (-early|-late) ([\d.]+)\s*$", line)
        if match:
            derates[match.group(1)[1:]] = float(match.group(2))
        elif line.startswith("set_timing_derate"):
            fail(f"{path}: a derate that the model cannot take as one factor: {line}")
    return {"periods": periods, "clock_ports": clock_ports, "port_clock": port_clock,
            "port_limit": port_limit, "pair_limit": pair_limit, "derates": derates}


def check_period(port, related, sdc, output=False):
    """The time from the launching edge to the capturing one, or the bound that replaces it."""
    if port in sdc["port_limit"]:
        return sdc["port_limit"][port]
    own = sdc["port_clock"].get(port)
    if own is None:
        fail(f"no port delay for {port}")
    if own == related:
        return sdc["periods"][related]
    # A bound between clocks ignores the clock latency, which the model's
    # arcs hold, so such a port has no arc of this kind.
    fail(f"{port}: {'output' if output else 'input'} timed from {related if output else own} "
         f"to {own if output else related}, which the model's arcs cannot hold")


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def port_clock(port, sdc):
    """The clock of a port's delays, or - for a port without one (a reset that
    a bound alone times, or a port held by case analysis)."""
    return sdc["port_clock"].get(port, "-")


def output_pin_loads(lines):
    """An output pin's capacitance, into which the layout tool puts the
    port's own wire. The timer adds it to the load on the port, and the
    model's load points count it, so each point is swept with that much
    less on the port."""
    loads = {}
    pin = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            direction = None
            continue
        if pin is None:
            continue
        if stripped == "direction : output;":
            direction = "output"
        match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)\s*;", stripped)
        if match and direction == "output":
            loads[pin] = float(match.group(1))
        if stripped.startswith("timing()"):
            pin = None
    return loads


def plan(lib_path, sdc_path, plan_path):
    with open(lib_path) as stream:
        text = stream.read()
    templates = read_templates(text)
    sdc = read_sdc(sdc_path)
    lines = text.splitlines()
    loads = output_pin_loads(lines)
    clock_slews, inputs, outputs = set(), {}, {}
    for index, pin, group, kind, template in walk(lines):
        timing_type = group.get("timing_type")
        if timing_type not in CHECKS and timing_type != "rising_edge":
            continue
        variables, indexes = templates[template]
        axes = {variables[f"variable_{n}"]: indexes[f"index_{n}"] for n in (1, 2) if f"variable_{n}" in variables}
        if timing_type in CHECKS:
            clock_slews.update(axes.get("related_pin_transition", [0.0]))
            inputs.setdefault(pin, set()).update(axes.get("constrained_pin_transition", [0.0]))
        else:
            if "input_net_transition" in axes:
                clock_slews.update(axes["input_net_transition"])
            outputs.setdefault(pin, set()).update(axes.get("total_output_net_capacitance", [0.0]))
    clocks = sdc["clock_ports"]
    with open(plan_path, "w") as stream:
        stream.write("clock_slews " + " ".join(fmt(x) for x in sorted(clock_slews)) + "\n")
        for name, port in sorted(clocks.items()):
            stream.write(f"clock {name} {port}\n")
        for pin, points in sorted(inputs.items()):
            stream.write(f"input {pin} {port_clock(pin, sdc)} " + " ".join(fmt(x) for x in sorted(points)) + "\n")
        for pin, points in sorted(outputs.items()):
            stream.write(f"output {pin} {port_clock(pin, sdc)} {fmt(loads.get(pin, 0.0))} " + " ".join(fmt(x) for x in sorted(points)) + "\n")
    print(f"model_char: plan of {len(clock_slews)} clock slews, {len(inputs)} inputs, {len(outputs)} outputs")


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
def read_plan_points(plan_path):
    points = {}
    with open(plan_path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "input":
                points[words[1]] = [float(x) for x in words[3:]]
            elif words and words[0] == "output":
                points[words[1]] = [float(x) for x in words[4:]]
    return points


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] not in ("in", "out"):
                fail(f"{path}: unparsed line: {line.strip()}")
            key = (words[1], float(words[2]), int(words[3]))
            figures[key] = [None if w == "INF" else float(w) for w in words[4:]]
    return figures


def fill(lib_path, sdc_path, figures_path, out_path):
    with open(lib_path) as stream:
        text = stream.read()
    templates = read_templates(text)
    sdc = read_sdc(sdc_path)
    plan_path = figures_path + ".plan"
    points = read_plan_points(plan_path)
    figures = read_figures(figures_path)
    derates = sdc["derates"]
    if set(derates) != {"early", "late"}:
        fail(f"{sdc_path}: early and late derates expected, found {sorted(derates)}")
    lines = text.splitlines()
    kept = filled = 0
    replacements = []
    for index, pin, group, kind, template in walk(lines):
        timing_type = group.get("timing_type")
        if timing_type not in CHECKS and timing_type != "rising_edge":
            continue
        related = group.get("related_pin")
        variables, indexes = templates[template]
        axis = [variables.get("variable_1"), variables.get("variable_2")]
        rows = indexes.get("index_1", [0.0])
        cols = indexes.get("index_2", [None])
        early = "sdf_cond" in group
        table = []
        for row in rows:
            values = []
            for col in cols:
                if timing_type in CHECKS:
                    clock_slew = row if axis[0] == "related_pin_transition" else 0.0
                    point = col if axis[1] == "constrained_pin_transition" else (row if axis[0] == "constrained_pin_transition" else 0.0)
                else:
                    if kind.endswith("transition"):
                        clock_slew = min(points_clock(figures, pin))
                        point = row
                    else:
                        clock_slew = row if axis[0] == "input_net_transition" else 0.0
                        point = col if axis[1] == "total_output_net_capacitance" else 0.0
                column = nearest(points[pin], point)
                figure = figures.get((pin, clock_slew, column))
                if figure is None:
                    fail(f"no figure for {pin} at clock slew {clock_slew}, column {column}")
                rise = kind.startswith(("rise", "cell_rise"))
                value = None
                if timing_type == "setup_rising":
                    slack = figure[0] if rise else figure[1]
                    if slack is not None:
                        value = check_period(pin, related, sdc) - slack
                elif timing_type == "hold_rising":
                    slack = figure[2] if rise else figure[3]
                    if slack is not None:
                        value = -slack
                elif kind.startswith("cell_"):
                    if early:
                        slack = figure[2] if rise else figure[3]
                        if slack is not None:
                            value = slack / derates["early"]
                    else:
                        slack = figure[0] if rise else figure[1]
                        if slack is not None:
                            value = (check_period(pin, related, sdc, output=True) - slack) / derates["late"]
                else:
                    slew = figure[4 + (0 if rise else 1) + (2 if early else 0)]
                    value = slew
                values.append(value)
            table.append(values)
        end = values_block(lines, index)
        old = numbers(" ".join(lines[index:end + 1]).split("values(", 1)[1].rsplit(")", 1)[0])
        flat = [v for row in table for v in row]
        if len(old) != len(flat):
            fail(f"{pin} {timing_type} {kind}: {len(old)} values in the model against {len(flat)} points")
        merged = []
        for new, previous in zip(flat, old):
            if new is None:
                merged.append(previous)
                kept += 1
            else:
                merged.append(new)
                filled += 1
        width = len(cols) if "index_2" in indexes else len(merged)
        rows_text = ['"' + ",".join(fmt(v) for v in merged[i:i + width]) + '"' for i in range(0, len(merged), width)]
        replacements.append((index, end, " values(" + ",\\\n ".join(rows_text) + ");"))
    for index, end, line in reversed(replacements):
        lines[index:end + 1] = [line]
    lines.insert(1, f"  /* Check and clock-to-output tables from OpenSTA (model_char.py), {filled} values, {kept} kept */")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"model_char: {out_path}: {filled} table values from the open timer, {kept} without a path kept")


def points_clock(figures, pin):
    return [key[1] for key in figures if key[0] == pin]


def nearest(values, point):
    best = min(range(len(values)), key=lambda i: abs(values[i] - point))
    if abs(values[best] - point) > 1e-6 * max(1.0, abs(point)):
        fail(f"table point {point} is not in the plan ({values})")
    return best


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "plan":
        plan(*sys.argv[2:5])
    elif len(sys.argv) == 3 and sys.argv[1] == "columns":
        print(max(len(points) for points in read_plan_points(sys.argv[2]).values()))
    elif len(sys.argv) == 6 and sys.argv[1] == "fill":
        fill(*sys.argv[2:6])
    else:
        print(__doc__)
        sys.exit(2)


if __name__ == "__main__":
    main()
