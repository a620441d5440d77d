#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict


def wrapper(args):
    text = open(args.netlist).read()
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL wrapper: no module {args.top} in {args.netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M)
    names = [name.strip() for name in module.group(1).split(",")]
    if sorted(name for _, _, name in declarations) != sorted(names):
        sys.exit(f"FAIL wrapper: the port list of {args.top} does not match its declarations")
    lines = [f"module {args.module} ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_model (\n    {connections});", "endmodule", ""]
    open(args.out, "w").write("\n".join(lines))


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("FAIL bounds: unbalanced braces in the model")


def read_templates(text):
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", match.group(2)))
        indexes = dict(re.findall(r'index_(\d)\("([^"]*)"\)', match.group(2)))
        templates[match.group(1)] = [(variables[axis], [float(value) for value in indexes[axis].split(",")])
                                     for axis in sorted(variables)]
    return templates


def read_bounds(path):
    checks = {}
    with open(path) as table:
        if table.readline().split() != ["port", "clock_pin", "edge", "data", "clock_slew", "data_slew", "check"]:
            sys.exit(f"FAIL bounds: {path} has no check table")
        for line in table:
            fields = line.split()
            if len(fields) != 7 or fields[2] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
                sys.exit(f"FAIL bounds: unparsed line in {path}: {line.strip()}")
            try:
                point = (round(float(fields[4]), 6), round(float(fields[5]), 6))
                checks.setdefault(tuple(fields[:4]), {})[point] = float(fields[6])
            except ValueError:
                sys.exit(f"FAIL bounds: unparsed line in {path}: {line.strip()}")
    if not checks:
        sys.exit(f"FAIL bounds: {path} holds no check")
    return checks


# The tables of the bounded ports take the checks timed without clock latency, at the same slews.
def bound(args):
    text = open(args.model).read()
    templates = read_templates(text)
    checks = read_bounds(args.bounds)
    used = set()
    changes = []
    for port in args.ports:
        pin = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(port), text, re.M)
        if not pin:
            sys.exit(f"FAIL bounds: the model has no pin {port}")
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        replacements = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.start())]
            related = re.search(r'related_pin : "(\w+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not related or not kind:
                sys.exit(f"FAIL bounds: a timing group of {port} has no related pin or type")
            if kind.group(1) not in ("setup_rising", "setup_falling"):
                sys.exit(f"FAIL bounds: {port} has a {kind.group(1)} check, which would still count the clock latency")
            edge = "rise" if kind.group(1) == "setup_rising" else "fall"
            for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)\s*\{\s*values\((.*?)\);", group, re.S):
                key = (port, related.group(1), edge, table.group(1))
                if key not in checks:
                    sys.exit(f"FAIL bounds: no check timed for the {' '.join(key)} table")
                axes = templates.get(table.group(2))
                if not axes or sorted(name for name, _ in axes) != ["constrained_pin_transition", "related_pin_transition"]:
                    sys.exit(f"FAIL bounds: table template {table.group(2)} of {port} is not over the two slews")
                rows = []
                for first in axes[0][1]:
                    row = []
                    for second in axes[1][1]:
                        slews = dict(zip((axes[0][0], axes[1][0]), (first, second)))
                        point = (round(slews["related_pin_transition"], 6), round(slews["constrained_pin_transition"], 6))
                        if point not in checks[key]:
                            sys.exit(f"FAIL bounds: no check timed for {' '.join(key)} at slews {point}")
                        row.append(checks[key][point])
                    rows.append(row)
                old = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table.group(3))]
                new = [value for row in rows for value in row]
                if len(old) != len(new):
                    sys.exit(f"FAIL bounds: the {' '.join(key)} table has {len(old)} values, not {len(new)}")
                changes.append((max(a - b for a, b in zip(new, old)), " ".join(key)))
                used.add(key)
                values = ",\\\n ".join('"%s"' % ",".join(f"{value:.5f}" for value in row) for row in rows)
                offset = pin.start() + timing.start()
                replacements.append((offset + table.start(3), offset + table.end(3), values))
        for start, stop, values in reversed(replacements):
            text = text[:start] + values + text[stop:]
    unused = sorted(set(checks) - used)
    if unused:
        sys.exit(f"FAIL bounds: timed checks without a table in the model: {', '.join(' '.join(key) for key in unused)}")
    open(args.out, "w").write(text)
    largest = max(changes)
    print(f"model: {len(changes)} check tables of {', '.join(args.ports)} without clock latency, "
          f"at most {largest[0]:+.3f} ns ({largest[1]})")


def read_slacks(path):
    rows = OrderedDict()
    with open(path) as table:
        header = table.readline().split()
        if header not in (["port", "direction", "setup", "hold"],
                          ["port", "direction", "setup", "hold", "setup_credit", "hold_credit"]):
            sys.exit(f"FAIL comparison: {path} has no slack table")
        for line in table:
            fields = line.split()
            if len(fields) != len(header):
                sys.exit(f"FAIL comparison: unparsed line in {path}: {line.strip()}")
            port, direction, *values = fields
            try:
                values = [None if value == "none" else float(value) for value in values]
            except ValueError:
                sys.exit(f"FAIL comparison: unparsed line in {path}: {line.strip()}")
            if len(values) == 2:
                values += [0.0, 0.0]
            rows[port] = (direction, *values)
    if not rows:
        sys.exit(f"FAIL comparison: {path} lists no port")
    return rows


# Output arcs: the model keeps fewer load points than the pad cell's own tables (for example 0, 3, 12 and 15 pF
# where the pad has 1, 3, 7, 9, 12 and 15), so at the board load the model interpolates the pad's delay over a wider
# interval than flat timing does. For each output, the allowance is the largest difference at the board load, over
# the pad's input slews and both edges, between the pad's own delay curve interpolated on the model's load points
# and on the pad's, times the late derate.
def liberty_number_list(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def piecewise(points, values, x):
    if x <= points[0]:
        low = 0
    elif x >= points[-1]:
        low = len(points) - 2
    else:
        low = max(i for i in range(len(points) - 1) if points[i] <= x)
    x0, x1, y0, y1 = points[low], points[low + 1], values[low], values[low + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def pad_tables(libraries):
    pads = {}
    for path in libraries:
        text = open(path).read()
        for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            body = text[cell.start():group_end(text, cell.start())]
            pin = re.search(r"pin\s*\(\s*\"?pad\"?\s*\)\s*\{", body)
            if not pin:
                continue
            pin_body = body[pin.start():group_end(body, pin.start())]
            tables = []
            for table in re.finditer(r"cell_(rise|fall)\s*\(\s*\w+\s*\)\s*\{", pin_body):
                group = pin_body[table.start():group_end(pin_body, table.start())]
                index_1 = re.search(r'index_1\s*\("([^"]*)"\)', group)
                index_2 = re.search(r'index_2\s*\("([^"]*)"\)', group)
                values = re.search(r"values\s*\((.*?)\)\s*;", group, re.S)
                if not (index_1 and index_2 and values):
                    sys.exit(f"FAIL comparison: a delay table of {cell.group(1)} in {path} has no indexes")
                slews, loads = liberty_number_list(index_1.group(1)), liberty_number_list(index_2.group(1))
                numbers = liberty_number_list(values.group(1))
                if len(numbers) != len(slews) * len(loads):
                    sys.exit(f"FAIL comparison: a delay table of {cell.group(1)} in {path} has {len(numbers)} values")
                rows = [numbers[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
                tables.append((table.group(1), loads, rows))
            if tables:
                pads[cell.group(1)] = tables
    return pads


def model_load_axes(path):
    text = open(path).read()
    templates = read_templates(text)
    axes = {}
    for pin in re.finditer(r'^\s*pin\("(\w+)"\)\s*\{', text, re.M):
        body = text[pin.start():group_end(text, pin.start())]
        if "direction : output;" not in body:
            continue
        for table in re.finditer(r"cell_(rise|fall)\((\w+)\)", body):
            template = templates.get(table.group(2))
            loads = [points for name, points in template or [] if name == "total_output_net_capacitance"]
            if not loads:
                sys.exit(f"FAIL comparison: the {table.group(1)} delay of {pin.group(1)} in {path} has no load axis")
            axes.setdefault(pin.group(1), {}).setdefault(table.group(1), []).append(loads[0])
    return axes


def load_allowances(args):
    pads = pad_tables(args.pad_lib)
    netlist = open(args.netlist).read()
    drivers = {}
    for cell, port in re.findall(r"^\s*(\w+)\s+\S+\s*\([^;]*?\.pad\((\w+(?:\[\d+\])?)\)", netlist, re.M):
        if cell in pads:
            drivers[port] = cell
    allowances = {}
    for port, edges in model_load_axes(args.model_lib).items():
        if port not in drivers:
            sys.exit(f"FAIL comparison: no output pad drives {port} in {args.netlist}")
        worst = 0.0
        for edge, loads, rows in pads[drivers[port]]:
            for model_loads in edges.get(edge, []):
                for row in rows:
                    on_model = piecewise(model_loads, [piecewise(loads, row, x) for x in model_loads], args.load)
                    worst = max(worst, abs(on_model - piecewise(loads, row, args.load)))
        allowances[port] = worst * args.derate
    return allowances


# The model's output tables at the clock port's zero slew: for each output, clock port, clock edge and output edge,
# the largest late and the smallest early delay over the model's timing groups, at each load point of any group.
def model_output_arcs(path):
    text = open(path).read()
    templates = read_templates(text)
    tables = {}
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        body = text[pin.start():group_end(text, pin.start())]
        if "direction : output;" not in body:
            continue
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.start())]
            related = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not related or not kind:
                sys.exit(f"FAIL arcs: a timing group of {pin.group(1)} in {path} has no related pin or type")
            if kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            edge = "rise" if kind.group(1) == "rising_edge" else "fall"
            for table in re.finditer(r"cell_(rise|fall)\((\w+)\)\s*\{", group):
                table_text = group[table.start():group_end(group, table.start())]
                axes = [list(axis) for axis in templates.get(table.group(2), [])]
                for axis, values in re.findall(r'index_(\d)\("([^"]*)"\)', table_text):
                    axes[int(axis) - 1][1] = liberty_number_list(values)
                values = liberty_number_list(re.search(r"values\((.*?)\);", table_text, re.S).group(1))
                names = [name for name, _ in axes]
                if names == ["input_net_transition", "total_output_net_capacitance"]:
                    slews, loads = axes[0][1], axes[1][1]
                    if slews[0] != 0.0 or len(values) != len(slews) * len(loads):
                        sys.exit(f"FAIL arcs: the {table.group(1)} table of {pin.group(1)} in {path} has no row "
                                 "at zero slew or the wrong size")
                    row = values[:len(loads)]
                elif names == ["total_output_net_capacitance"]:
                    loads, row = axes[0][1], values
                else:
                    sys.exit(f"FAIL arcs: the {table.group(1)} table of {pin.group(1)} in {path} has axes {names}")
                if len(loads) != len(row) or len(loads) < 2 or sorted(loads) != loads:
                    sys.exit(f"FAIL arcs: the {table.group(1)} table of {pin.group(1)} in {path} has no rising "
                             "load axis")
                tables.setdefault((pin.group(1), related.group(1), edge, table.group(1)), []).append((loads, row))
    # The timing groups of one arc may have different load axes (the writer leaves out a point in one group that
    # another has). A timer reads every group at every load, between points linearly, so each group is read so at
    # the union of the axes, and the latest and earliest of the groups are the arc's late and early delays.
    arcs = {}
    for arc, groups in tables.items():
        for load in sorted({round(load, 4) for loads, _ in groups for load in loads}):
            values = [interpolate(loads, row, load) for loads, row in groups]
            arcs[arc + (load,)] = (max(values), min(values))
    if not arcs:
        sys.exit(f"FAIL arcs: no clock-to-output table in {path}")
    return arcs


# A table row read at a load as a Liberty timer reads it: linearly between its points, and beyond its ends along the
# nearest two.
def interpolate(loads, row, load):
    index = 1
    while index < len(loads) - 1 and loads[index] < load:
        index += 1
    (x0, y0), (x1, y1) = (loads[index - 1], row[index - 1]), (loads[index], row[index])
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# The model's check tables at zero clock and data slew: for each input, clock port, clock edge, check (recovery
# counts as setup, removal as hold) and data edge, the largest requirement over the model's timing groups.
CHECK_TYPES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}


def model_input_checks(path, skipped=()):
    text = open(path).read()
    templates = read_templates(text)
    checks = {}
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        body = text[pin.start():group_end(text, pin.start())]
        if "direction : input;" not in body or pin.group(1) in skipped:
            continue
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.start():group_end(body, timing.start())]
            related = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (setup|hold|recovery|removal)_(rising|falling);", group)
            if not kind:
                continue
            if not related:
                sys.exit(f"FAIL arcs: a check of {pin.group(1)} in {path} has no related pin")
            edge = "rise" if kind.group(2) == "rising" else "fall"
            for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)\s*\{", group):
                table_text = group[table.start():group_end(group, table.start())]
                axes = [list(axis) for axis in templates.get(table.group(2), [])]
                for axis, values in re.findall(r'index_(\d)\("([^"]*)"\)', table_text):
                    axes[int(axis) - 1][1] = liberty_number_list(values)
                values = liberty_number_list(re.search(r"values\((.*?)\);", table_text, re.S).group(1))
                if any(points[0] != 0.0 for _, points in axes) or not values:
                    sys.exit(f"FAIL arcs: the {kind.group(0)} table of {pin.group(1)} in {path} has no point at "
                             "zero slews")
                key = (pin.group(1), related.group(1), edge, CHECK_TYPES[kind.group(1)], table.group(1))
                checks[key] = max(checks.get(key, values[0]), values[0])
    return checks


# The points at which the model's session is timed: each input with checks (inputs whose checks the hand-off
# times again flat, the bounded ports, are left out), and each output with its load points, marked as data or as a
# forwarded clock.
def arc_points(args):
    arcs = model_output_arcs(args.model)
    checks = model_input_checks(args.model, args.skip)
    if not checks:
        sys.exit(f"FAIL arcs: no input check in {args.model}")
    missing = sorted(set(args.clock_output) - {key[0] for key in arcs})
    if missing:
        sys.exit(f"FAIL arcs: no clock-to-output table for {', '.join(missing)} in {args.model}")
    with open(args.out, "w") as table:
        table.write("port\tkind\tload\n")
        for port in sorted({key[0] for key in checks}):
            table.write(f"{port}\tcheck\t-\n")
        for port, load in sorted({(key[0], key[4]) for key in arcs}):
            kind = "clock" if port in args.clock_output else "data"
            table.write(f"{port}\t{kind}\t{load:.4f}\n")


# The writer's own difference: each table against its session at the same point, as the pessimism that it gives a
# slack (positive) or its optimism (negative). Output delays are derated at the top, so their differences count
# with the late and early derates; check tables carry the derates already. Optimism beyond the rounding limit fails,
# and so does a difference beyond the pessimistic limit, which would show a model or a measurement gone wrong.
def arc_offsets(args):
    arcs = model_output_arcs(args.model)
    checks = model_input_checks(args.model, args.skip)
    measured = {}
    with open(args.measured) as table:
        if table.readline().split() != ["port", "clock_pin", "edge", "transition", "load", "max", "min"]:
            sys.exit(f"FAIL arcs: {args.measured} has no arrival table")
        for line in table:
            fields = line.split()
            try:
                if len(fields) != 7:
                    raise ValueError
                values = [None if value == "none" else float(value) for value in fields[5:]]
                measured[tuple(fields[:4]) + (round(float(fields[4]), 4),)] = values
            except ValueError:
                sys.exit(f"FAIL arcs: unparsed line in {args.measured}: {line.strip()}")
    required = {}
    with open(args.measured_checks) as table:
        if table.readline().split() != ["port", "clock_pin", "edge", "check", "transition", "value"]:
            sys.exit(f"FAIL arcs: {args.measured_checks} has no requirement table")
        for line in table:
            fields = line.split()
            try:
                if len(fields) != 6 or fields[3] not in ("setup", "hold"):
                    raise ValueError
                required[tuple(fields[:5])] = float(fields[5])
            except ValueError:
                sys.exit(f"FAIL arcs: unparsed line in {args.measured_checks}: {line.strip()}")
    captures = {}
    with open(args.captures) as table:
        if table.readline().split() != ["port", "clock_output"]:
            sys.exit(f"FAIL arcs: {args.captures} has no capture table")
        for line in table:
            fields = line.split()
            if len(fields) != 2 or fields[1] not in args.clock_output:
                sys.exit(f"FAIL arcs: unparsed line in {args.captures}: {line.strip()}")
            captures.setdefault(fields[0], []).append(fields[1])
    failures = []
    # every table point is timed, and every arc or check that the session times is in the model (a table may leave
    # out a load point that another table of the same port has)
    for key in sorted(set(arcs) - set(measured)) + sorted(set(checks) - set(required)):
        failures.append(f"{' '.join(map(str, key))} is in the model but not timed in its session")
    # At a forwarded clock the session also times the paths from the registers that gate the clock, which the
    # chip's own clock gating checks judge and the model's clock arcs leave out; they are counted, not compared.
    gating = 0
    for arc in sorted({key[:4] for key in measured} - {key[:4] for key in arcs}):
        if arc[0] in args.clock_output:
            gating += 1
        else:
            failures.append(f"{' '.join(arc)} is timed in the session but has no table in the model")
    for check in sorted(set(required) - set(checks)):
        failures.append(f"{' '.join(check)} is timed in the session but has no table in the model")
    ports = OrderedDict()
    differences = []
    for key in sorted(set(checks) & set(required)):
        differences.append((key, key[3], checks[key] - required[key]))
    for key in sorted(set(arcs) & set(measured)):
        (late, early), (flat_late, flat_early) = arcs[key], measured[key]
        if flat_late is None or flat_early is None:
            failures.append(f"{' '.join(map(str, key))}: the session times no late or no early path")
            continue
        late_pessimism = (late - flat_late) * args.late_derate
        early_pessimism = (flat_early - early) * args.early_derate
        # A data output's late delay bounds its setup and its early delay its hold; a forwarded clock's early delay
        # is the capture clock of setup at the outputs timed against it, and its late delay that of hold.
        if key[0] in args.clock_output:
            differences.append((key, "setup", early_pessimism))
            differences.append((key, "hold", late_pessimism))
        else:
            differences.append((key, "setup", late_pessimism))
            differences.append((key, "hold", early_pessimism))
    for key, check, pessimism in differences:
        row = ports.setdefault(key[0], {})
        row[check] = max(row.get(check, pessimism), pessimism)
        if pessimism < -args.limit or pessimism > args.pessimistic_limit:
            failures.append(f"{' '.join(map(str, key))}: the model's {check} reads {pessimism:+.5f} ns pessimistic "
                            f"against its session, outside -{args.limit} to {args.pessimistic_limit} ns")
    for port in set(captures) - set(ports):
        failures.append(f"{port} is captured by a forwarded clock but has no table")
    lines = ["port\tsetup_pessimism_ns\thold_pessimism_ns\tclock_output"]
    for port, row in ports.items():
        if port in args.clock_output:
            continue
        # the pessimism of the forwarded clocks that capture a port counts to that port
        setup, hold = row.get("setup", 0.0), row.get("hold", 0.0)
        for clock in captures.get(port, []):
            setup += max(ports[clock].get("setup", 0.0), 0.0)
            hold += max(ports[clock].get("hold", 0.0), 0.0)
        lines.append(f"{port}\t{setup:.5f}\t{hold:.5f}\t{','.join(captures.get(port, [])) or '-'}")
    for clock in args.clock_output:
        if clock not in ports:
            failures.append(f"the forwarded clock {clock} has no table")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL arcs: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS arcs: {len(differences)} table points of {len(ports)} ports against the model's session "
          f"({gating} clock gating arcs at forwarded clocks not compared)")


# The model is one cell, so its launch and capture clock paths share nothing. It is compared with flat timing
# less the credit that flat timing gives for the clock path that both share (clock reconvergence pessimism).
def compare(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    if set(flat) != set(model):
        sys.exit(f"FAIL comparison: ports differ: {sorted(set(flat) ^ set(model))}")
    limits = {}
    for item in args.port_limit:
        try:
            names, checks, value = item.split(":")
            for name in names.split(","):
                for check in checks.split(","):
                    if check not in ("setup", "hold"):
                        raise ValueError
                    limits[(name, check)] = float(value)
        except ValueError:
            sys.exit(f"FAIL comparison: cannot read the limit {item}")
    if args.pad_lib is not None and not (args.pad_lib and args.netlist and args.model_lib):
        sys.exit("FAIL comparison: --pad-lib needs its files, --netlist and --model-lib")
    allowances = load_allowances(args) if args.pad_lib else {}
    writer = read_writer(args.writer, flat) if args.writer else {}
    other = read_slacks(args.other_timer) if args.other_timer else None
    if other is not None and set(other) != set(flat):
        sys.exit(f"FAIL comparison: ports differ from the other timer's: {sorted(set(flat) ^ set(other))}")
    # ports whose tables the other timer made are compared with its flat timing, and the first timer's is reported
    if args.other_timer_ports:
        unknown = sorted(set(args.other_timer_ports) - set(flat))
        if other is None or unknown:
            sys.exit(f"FAIL comparison: --other-timer-ports needs --other-timer and timed ports: {unknown}")
        for port in args.other_timer_ports:
            flat[port], other[port] = other[port], flat[port]
    groups = OrderedDict()
    for port, (direction, *values) in flat.items():
        group = re.sub(r"\[\d+\]$", "", port)
        groups.setdefault((group, direction), []).append((values, model[port][1:],
                                                          other[port][1:] if other is not None else None, port))
    unknown = sorted({name for name, _ in limits} - {group for group, _ in groups})
    if unknown:
        sys.exit(f"FAIL comparison: limits for ports that are not timed: {', '.join(unknown)}")

    def show(value, digits=3):
        return "-" if value is None else f"{value:.{digits}f}"

    lines = ["group\tdirection\tports\tcheck\tflat_ns\tshared_clock_credit_ns\tmodel_ns\tmodel_minus_flat_ns"
             "\tload_axis_ns\twriter_ns\toptimistic_limit_ns\tpessimistic_limit_ns\tother_timer_minus_flat_ns"]
    failures = []
    for (group, direction), ports in groups.items():
        allowance = max((allowances.get(port, 0.0) for port in flat
                         if re.sub(r"\[\d+\]$", "", port) == group), default=0.0)
        for index, check in enumerate(["setup", "hold"]):
            limit = limits.get((group, check), args.limit) + allowance
            written = max([max(writer.get((port, check), 0.0), 0.0) for *_, port in ports], default=0.0)
            pessimistic = max(limit, args.pessimistic_limit + allowance) + written
            flat_worst = None
            model_worst = None
            other_worst = None
            for flat_values, model_values, other_values, _ in ports:
                slack, credit = flat_values[index], flat_values[index + 2]
                if slack is not None and (flat_worst is None or slack < flat_worst[0]):
                    flat_worst = (slack, credit)
                if model_values[index] is not None and (model_worst is None or model_values[index] < model_worst):
                    model_worst = model_values[index]
                if other_values is not None and other_values[index] is not None \
                        and (other_worst is None or other_values[index] < other_worst):
                    other_worst = other_values[index]
            difference = None
            if flat_worst is not None and model_worst is not None:
                difference = model_worst - (flat_worst[0] - flat_worst[1])
            other_difference = None
            if flat_worst is not None and other_worst is not None:
                other_difference = other_worst - flat_worst[0]
            lines.append(f"{group}\t{direction}\t{len(ports)}\t{check}\t{show(flat_worst and flat_worst[0])}\t"
                         f"{show(flat_worst and flat_worst[1])}\t{show(model_worst)}\t{show(difference, 4)}\t{allowance:.4f}"
                         f"\t{written:.4f}\t{limit:.4f}\t{pessimistic:.4f}\t{show(other_difference, 4)}")
            if (flat_worst is None) != (model_worst is None):
                failures.append(f"{group} {check} is timed in only one of flat and model")
            elif difference is not None and difference > limit:
                failures.append(f"{group} {check} reads {difference:+.4f} ns against flat timing, more optimistic "
                                f"than {limit:.4f} ns")
            elif difference is not None and -difference > pessimistic:
                failures.append(f"{group} {check} reads {difference:+.4f} ns against flat timing, more pessimistic "
                                f"than {pessimistic:.4f} ns")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL comparison: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS comparison: {len(flat)} ports within their limits")


# The writer's pessimism by port and check, from 'arc-offsets'; every port of flat timing that the writer check
# covers must be in it.
def read_writer(path, flat):
    writer = {}
    with open(path) as table:
        if table.readline().split() != ["port", "setup_pessimism_ns", "hold_pessimism_ns", "clock_output"]:
            sys.exit(f"FAIL comparison: {path} has no writer table")
        for line in table:
            fields = line.split()
            try:
                if len(fields) != 4 or fields[0] not in flat:
                    raise ValueError
                writer[(fields[0], "setup")] = float(fields[1])
                writer[(fields[0], "hold")] = float(fields[2])
            except ValueError:
                sys.exit(f"FAIL comparison: unparsed line in {path}: {line.strip()}")
    if not writer:
        sys.exit(f"FAIL comparison: no port in {path}")
    return writer


# Instance pins of the parasitics whose cells the netlist leaves out, such as antenna diodes and bond pads
def spef_cells(args):
    netlist = open(args.netlist).read()
    used = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", netlist, re.M))
    names = {}
    rows = []
    net = None
    with open(args.spef) as spef:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
            elif line.startswith("*I ") and net is not None:
                fields = line.split()
                if len(fields) != 5 or fields[3] != "*D":
                    sys.exit(f"FAIL parasitics: unparsed line in {args.spef}: {line.strip()}")
                if fields[4] in used:
                    continue
                instance, _, pin = fields[1].rpartition(":")
                instance = names.get(instance, instance)
                rows.append((re.sub(r"\\(.)", r"\1", instance), fields[4], pin, re.sub(r"\\(.)", r"\1", net)))
    if not names or net is None:
        sys.exit(f"FAIL parasitics: no name map or net in {args.spef}")
    with open(args.out, "w") as table:
        table.write("instance\tcell\tpin\tnet\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    cells = OrderedDict()
    for _, cell, _, _ in rows:
        cells[cell] = cells.get(cell, 0) + 1
    print(f"parasitics: {len(rows)} pins of cells that {args.netlist} leaves out: "
          + (", ".join(f"{count} {cell}" for cell, count in cells.items()) or "none"))


def main():
    parser = argparse.ArgumentParser(description="timing model of the chip against flat timing at its ports")
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper")
    make_wrapper.add_argument("--netlist", required=True)
    make_wrapper.add_argument("--top", required=True)
    make_wrapper.add_argument("--module", required=True)
    make_wrapper.add_argument("--out", required=True)
    make_comparison = commands.add_parser("compare")
    make_comparison.add_argument("--flat", required=True)
    make_comparison.add_argument("--model", required=True)
    make_comparison.add_argument("--report", required=True)
    make_comparison.add_argument("--limit", type=float, required=True,
                                 help="ns by which the model may read a slack above flat timing's, less its credit")
    make_comparison.add_argument("--pessimistic-limit", type=float, default=0.0,
                                 help="ns by which it may read below, if more than --limit")
    make_comparison.add_argument("--port-limit", action="append", default=[],
                                 help="PORTS:CHECKS:NS, such as irq,lock:setup:0.009")
    make_comparison.add_argument("--writer", help="the writer's pessimism by port, from arc-offsets")
    make_comparison.add_argument("--other-timer", help="flat slacks of a second timer, reported beside flat timing")
    make_comparison.add_argument("--other-timer-ports", nargs="*", default=[],
                                 help="ports whose tables the other timer made, compared with its flat timing")
    make_comparison.add_argument("--pad-lib", nargs="*", help="Liberty of the output pads")
    make_comparison.add_argument("--netlist", help="chip netlist, for the pad that drives each output")
    make_comparison.add_argument("--model-lib", help="the model, for the load points of its output tables")
    make_comparison.add_argument("--load", type=float, default=10.0, help="board load in pF")
    make_comparison.add_argument("--derate", type=float, default=1.05, help="late cell derate")
    make_bound = commands.add_parser("bound")
    make_bound.add_argument("--model", required=True)
    make_bound.add_argument("--bounds", required=True)
    make_bound.add_argument("--ports", nargs="+", required=True)
    make_bound.add_argument("--out", required=True)
    make_points = commands.add_parser("arc-points")
    make_points.add_argument("--model", required=True)
    make_points.add_argument("--out", required=True)
    make_points.add_argument("--clock-output", nargs="*", default=[], help="outputs that carry a clock")
    make_points.add_argument("--skip", nargs="*", default=[], help="inputs whose checks are timed again flat")
    make_offsets = commands.add_parser("arc-offsets")
    make_offsets.add_argument("--model", required=True)
    make_offsets.add_argument("--measured", required=True)
    make_offsets.add_argument("--out", required=True)
    make_offsets.add_argument("--clock-output", nargs="*", default=[], help="outputs that carry a clock")
    make_offsets.add_argument("--skip", nargs="*", default=[], help="inputs whose checks are timed again flat")
    make_offsets.add_argument("--measured-checks", required=True)
    make_offsets.add_argument("--captures", required=True, help="the forwarded clocks that capture each output")
    make_offsets.add_argument("--late-derate", type=float, required=True)
    make_offsets.add_argument("--early-derate", type=float, required=True)
    make_offsets.add_argument("--limit", type=float, required=True, help="ns of optimism allowed for rounding")
    make_offsets.add_argument("--pessimistic-limit", type=float, required=True, help="ns of pessimism allowed")
    make_cells = commands.add_parser("spef-cells")
    make_cells.add_argument("--spef", required=True)
    make_cells.add_argument("--netlist", required=True)
    make_cells.add_argument("--out", required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "compare": compare, "bound": bound, "spef-cells": spef_cells, "arc-points": arc_points,
     "arc-offsets": arc_offsets}[args.command](args)


if __name__ == "__main__":
    main()
