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
    groups = OrderedDict()
    for port, (direction, *slacks) in flat.items():
        group = re.sub(r"\[\d+\]$", "", port)
        groups.setdefault((group, direction), []).append((slacks, model[port][1:]))

    def worst(values):
        numbers = [float(value) for value in values if value != "none"]
        return min(numbers) if numbers else None

    def show(value):
        return "-" if value is None else f"{value:.3f}"

    lines = ["group\tdirection\tports\tcheck\tflat_ns\tmodel_ns\tmodel_minus_flat_ns"]
    mismatches = []
    for (group, direction), ports in groups.items():
        for index, check in enumerate(["setup", "hold"]):
            flat_worst = worst(flat_slacks[index] for flat_slacks, _ in ports)
            model_worst = worst(model_slacks[index] for _, model_slacks in ports)
            if (flat_worst is None) != (model_worst is None):
                mismatches.append(f"{group} {check}")
            difference = None if flat_worst is None or model_worst is None else model_worst - flat_worst
            lines.append(f"{group}\t{direction}\t{len(ports)}\t{check}\t{show(flat_worst)}\t{show(model_worst)}\t"
                         f"{show(difference)}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if mismatches:
        print(f"note: timed in only one of flat and model: {', '.join(mismatches)}")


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
    args = parser.parse_args()
    wrapper(args) if args.command == "wrapper" else compare(args)


if __name__ == "__main__":
    main()
