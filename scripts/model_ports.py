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
        if header != ["port", "direction", "setup", "hold"]:
            sys.exit(f"FAIL comparison: {path} has no slack table")
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL comparison: unparsed line in {path}: {line.strip()}")
            port, direction, setup, hold = fields
            rows[port] = (direction, setup, hold)
    if not rows:
        sys.exit(f"FAIL comparison: {path} lists no port")
    return rows


def compare(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    if set(flat) != set(model):
        sys.exit(f"FAIL comparison: ports differ: {sorted(set(flat) ^ set(model))}")
    limits = {}
    for item in args.port_limit:
        try:
            names, value = item.split("=")
            limits.update((name, float(value)) for name in names.split(","))
        except ValueError:
            sys.exit(f"FAIL comparison: cannot read the limit {item}")
    groups = OrderedDict()
    for port, (direction, *slacks) in flat.items():
        group = re.sub(r"\[\d+\]$", "", port)
        groups.setdefault((group, direction), []).append((slacks, model[port][1:]))
    unknown = sorted(set(limits) - {group for group, _ in groups})
    if unknown:
        sys.exit(f"FAIL comparison: limits for ports that are not timed: {', '.join(unknown)}")

    def worst(values):
        numbers = [float(value) for value in values if value != "none"]
        return min(numbers) if numbers else None

    def show(value):
        return "-" if value is None else f"{value:.3f}"

    lines = ["group\tdirection\tports\tcheck\tflat_ns\tmodel_ns\tmodel_minus_flat_ns\tlimit_ns"]
    failures = []
    for (group, direction), ports in groups.items():
        limit = limits.get(group, args.limit)
        for index, check in enumerate(["setup", "hold"]):
            flat_worst = worst(flat_slacks[index] for flat_slacks, _ in ports)
            model_worst = worst(model_slacks[index] for _, model_slacks in ports)
            difference = None if flat_worst is None or model_worst is None else model_worst - flat_worst
            lines.append(f"{group}\t{direction}\t{len(ports)}\t{check}\t{show(flat_worst)}\t{show(model_worst)}\t"
                         f"{show(difference)}\t{limit:.3f}")
            if (flat_worst is None) != (model_worst is None):
                failures.append(f"{group} {check} is timed in only one of flat and model")
            # slacks are read to 1 ps
            elif difference is not None and abs(difference) > limit + 0.0005:
                failures.append(f"{group} {check} reads {difference:+.3f} ns against flat timing, over {limit:.3f} ns")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL comparison: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS comparison: {len(flat)} ports within their limits")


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
    make_comparison.add_argument("--limit", type=float, required=True)
    make_comparison.add_argument("--port-limit", action="append", default=[])
    make_bound = commands.add_parser("bound")
    make_bound.add_argument("--model", required=True)
    make_bound.add_argument("--bounds", required=True)
    make_bound.add_argument("--ports", nargs="+", required=True)
    make_bound.add_argument("--out", required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "compare": compare, "bound": bound}[args.command](args)


if __name__ == "__main__":
    main()
