#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

PARTS = ("pad cell", "core routing", "clock insertion")
NUMBER = r"(-?\d+\.\d+)"
POINT = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[v^]\s+(\S+) \((.+)\)$")
LABEL = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:[v^]\s+)?(clock network delay \((?:propagated|ideal)\)|"
                   r"clock source latency|input external delay|output external delay|clock uncertainty|"
                   r"clock reconvergence pessimism|library setup time|library hold time)$")
EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
TOTAL = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^\s*Delay\s+Time\s+Description$|"
                    r"^-+$|^$")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FAIL board budgets: {message}")
    sys.exit(1)


# rows of the first list-table under a section, as lists of cell texts
def budget_table(path, title):
    with open(path) as stream:
        lines = stream.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines[:-1]) if line.strip() == title and len(set(lines[i + 1])) == 1 and lines[i + 1][0] in "=-~^")
    except StopIteration:
        fail(f"{path} has no section '{title}'")
    rows = []
    in_table = False
    for line in lines[start + 2:]:
        if line.startswith(".. list-table::"):
            in_table = True
            continue
        if not in_table:
            continue
        if re.match(r"^\S", line):
            break
        row = re.match(r"^\s+\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2 or any(len(row) != len(rows[0]) for row in rows):
        fail(f"cannot read the table under '{title}' in {path}")
    return rows


# the first time in a cell of the table, in ns
def share(text):
    found = re.search(r"(\d+(?:\.\d+)?)\s*(ns|ps)\b", text)
    if not found:
        return None
    return float(found.group(1)) / (1000.0 if found.group(2) == "ps" else 1.0)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# one path of report_checks -format full_clock_expanded, as its launch and capture points and adjustments
def read_path(text):
    path = {"launch": [], "capture": [], "adjust": {}, "startpoint": None}
    section = None
    for line in text.split("\n"):
        start = re.match(r"^Startpoint: (\S+)", line)
        if start:
            path["startpoint"] = start.group(1)
            continue
        edge = EDGE.match(line)
        point = POINT.match(line)
        label = LABEL.match(line)
        total = TOTAL.match(line)
        slack = SLACK.match(line)
        if edge:
            section = "launch" if section is None else "capture"
            path[section + "_edge"] = float(edge.group(2))
            path[section + "_clock"] = edge.group(3)
        elif point and section:
            path[section].append((point.group(3), float(point.group(2)), point.group(4)))
        elif label and section:
            name, value = label.group(3), float(label.group(1))
            if name.startswith("clock network delay") or name == "clock source latency":
                path[section].append((name, float(label.group(2)), None))
            elif name == "input external delay":
                path["input_delay"] = value
            else:
                path["adjust"][name] = path["adjust"].get(name, 0.0) + value
        elif total:
            key = "arrival" if total.group(2) == "data arrival time" else "required"
            if section == "launch" and key == "arrival":
                path["arrival"] = float(total.group(1))
            elif section == "capture" and key == "required" and "required" not in path:
                path["required"] = float(total.group(1))
            elif key == "arrival" and abs(float(total.group(1)) + path.get("arrival", 0.0)) > 1e-4:
                raise Unreadable(f"arrival in the summary disagrees: {line.strip()}")
        elif slack:
            path["slack"] = float(slack.group(1))
        elif not HEADER.match(line):
            raise Unreadable(f"unparsed line '{line.strip()}'")
    for key in ("launch_edge", "capture_edge", "arrival", "required", "slack"):
        if key not in path:
            raise Unreadable(f"no {key.replace('_', ' ')}")
    return path


def time_at(points, pin):
    found = [time for name, time, _ in points if name == pin]
    if not found:
        raise Unreadable(f"{pin} is not on the path")
    return found[-1]


# pad cell, core routing and clock insertion of one path, as they enter the data path against its capture clock
def split(path, port, direction, forwarded, kind):
    launch, capture = path["launch"], path["capture"]
    names = [name for name, _, _ in launch]
    if port not in names:
        raise Unreadable(f"port {port} is not on the path")
    at_port = names.index(port)
    if direction == "input":
        pad = instance(launch[at_port + 1][0])
        core_pin = [name for name, _, _ in launch if instance(name) == pad][-1]
        pad_delay = time_at(launch, core_pin) - path["launch_edge"] - path["input_delay"]
        core_delay = path["arrival"] - time_at(launch, core_pin)
        launch_latency = 0.0
    else:
        pad = instance(launch[at_port - 1][0])
        core_pin = [name for name, _, _ in launch if instance(name) == pad][0]
        register = path["startpoint"]
        clock_pin = [name for name, _, _ in launch if instance(name) == register]
        if not clock_pin:
            raise Unreadable(f"no clock pin of {register} on the path")
        launch_latency = time_at(launch, clock_pin[0]) - path["launch_edge"]
        pad_delay = time_at(launch, port) - time_at(launch, core_pin)
        core_delay = time_at(launch, core_pin) - time_at(launch, clock_pin[0])
    capture_latency = capture[-1][1] - path["capture_edge"] if capture else 0.0
    clock_pad = clock_core = 0.0
    capture_port = capture[-1][0] if capture else None
    if capture_port in forwarded:
        register_pin = forwarded[capture_port]
        capture_names = [name for name, _, _ in capture]
        clock_pad_instance = instance(capture_names[-2])
        clock_core_pin = [name for name in capture_names if instance(name) == clock_pad_instance][0]
        clock_pad = time_at(capture, capture_port) - time_at(capture, clock_core_pin)
        clock_core = time_at(capture, clock_core_pin) - time_at(capture, register_pin)
        capture_latency = time_at(capture, register_pin) - path["capture_edge"]
    parts = {
        "pad cell": pad_delay - clock_pad,
        "core routing": core_delay - clock_core,
        "clock insertion": launch_latency - capture_latency,
    }
    total = sum(parts.values())
    adjust = sum(path["adjust"].values()) - path["adjust"].get("output external delay", 0.0)
    output_delay = path["adjust"].get("output external delay", 0.0)
    input_delay = path.get("input_delay", 0.0)
    board = input_delay if direction == "input" else -output_delay
    if kind == "setup":
        window = path["capture_edge"] - path["launch_edge"]
        margin = window - input_delay - total + adjust + output_delay
    else:
        window = path["launch_edge"] - path["capture_edge"]
        margin = window + input_delay + total - adjust - output_delay
    return {"parts": parts, "sum": total, "board": board, "window": window, "other": adjust,
            "margin": margin, "slack": path["slack"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--section", default="Board timing budgets")
    parser.add_argument("--paths", nargs=2, action="append", metavar=("CORNER", "FOLDER"), required=True)
    parser.add_argument("--tolerance", type=float, default=0.02, help="ns between the split's margin and flat slack")
    arguments = parser.parse_args()

    rows = budget_table(arguments.spec, arguments.section)
    header = [cell.lower() for cell in rows[0]]
    for column in ("group", "board figure") + PARTS:
        if column not in header:
            fail(f"the budget table has no column '{column}'")
    groups = []
    for row in rows[1:]:
        entry = dict(zip(header, row))
        ports = re.findall(r"``([^`]+)``", entry["group"].split("(", 1)[-1]) if "(" in entry["group"] else []
        if not ports:
            fail(f"the budget row '{entry['group']}' names no ports")
        shares = {part: share(entry[part]) for part in PARTS}
        for part, value in shares.items():
            if value is None:
                fail(f"the budget row '{entry['group']}' gives no time for {part}")
        groups.append((re.sub(r"\s*\(.*", "", entry["group"]), ports, entry, shares))

    def member(port, patterns):
        return any(fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in patterns)

    # split of the worst path through every port of the table, at each corner and check
    measured = {}
    corners = [corner for corner, _ in arguments.paths]
    for corner, folder in arguments.paths:
        summary = os.path.join(folder, "paths.txt")
        try:
            with open(summary) as stream:
                lines = stream.read().split("\n")
        except OSError as error:
            fail(f"{error.strerror}: {summary}")
        forwarded = dict(line.split()[1:3] for line in lines if line.startswith("forwarded "))
        listed = [line.split() for line in lines if line.startswith("port ")]
        parasitics = [line.split() for line in lines if line.startswith(("parasitics ", "unannotated "))]
        if not listed or len(parasitics) != 2:
            fail(f"{summary} lists no parasitics or ports")
        print(f"{corner} corner: {parasitics[0][1]}, {parasitics[1][1]} driven nets without parasitics "
              f"besides the ports' nets")
        for _, port, kind, name in listed:
            if not any(member(port, patterns) for _, patterns, _, _ in groups):
                continue
            check = "setup" if kind == "max" else "hold"
            try:
                with open(os.path.join(folder, name)) as stream:
                    text = stream.read()
            except OSError as error:
                fail(f"{error.strerror}: {os.path.join(folder, name)}")
            if not text.strip() or "No paths found" in text:
                continue
            try:
                path = read_path(text)
                direction = "input" if path["startpoint"] == port else "output"
                measured[port, corner, check] = split(path, port, direction, forwarded, check)
            except Unreadable as error:
                fail(f"{os.path.join(folder, name)}: {error}")

    def members(patterns):
        return [port for port in sorted({port for port, _, _ in measured}) if member(port, patterns)]

    problems = []
    print(f"Parts enter the data path against its capture clock, so a later capture clock counts negative. "
          f"Margin = window - board - sum + other for setup, and sum + board - window - other for hold; "
          f"it must agree with flat slack within {arguments.tolerance * 1000:.0f} ps.")
    for name, patterns, entry, shares in groups:
        ports = members(patterns)
        print(f"\n{name} ({', '.join(patterns)}): {entry['board figure'].replace('``', '')}")
        print(f"  {'':14}{'port':>14}{'board':>8}{'pad':>8}{'core':>8}{'clock':>8}{'sum':>8}{'other':>8}"
              f"{'margin':>8}{'flat':>8}")
        print(f"  {'share':14}{'':>14}{'':>8}" + "".join(f"{shares[part]:8.2f}" for part in PARTS))
        if not ports:
            problems.append(f"{name}: no port of the group is timed")
            continue
        for corner in corners:
            for check in ("setup", "hold"):
                results = [(measured[port, corner, check], port) for port in ports if (port, corner, check) in measured]
                if not results:
                    problems.append(f"{name} {corner} {check}: no checked path")
                    print(f"  {corner + ' ' + check:14}{'no path':>14}")
                    continue
                worst, port = min(results, key=lambda item: item[0]["slack"])
                margin = min(result["margin"] for result, _ in results)
                print(f"  {corner + ' ' + check:14}{port:>14}{worst['board'] + 0.0:8.3f}"
                      + "".join(f"{worst['parts'][part]:8.3f}" for part in PARTS)
                      + f"{worst['sum']:8.3f}{worst['other']:8.3f}{margin:8.3f}{worst['slack']:8.3f}")
                if abs(margin - worst["slack"]) > arguments.tolerance:
                    problems.append(f"{name} {corner} {check}: margin {margin:.3f} ns against flat slack "
                                    f"{worst['slack']:.3f} ns")
                if worst["slack"] < 0:
                    problems.append(f"{name} {corner} {check}: flat slack {worst['slack']:.3f} ns at {port}")
                for result, timed_port in results:
                    for part in PARTS:
                        if abs(result["parts"][part]) > shares[part]:
                            problems.append(f"{name} {corner} {check}: {part} {result['parts'][part]:.3f} ns at "
                                            f"{timed_port}, share {shares[part]:.2f} ns")

    print()
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL board budgets: {len(problems)} problems")
        return 1
    print(f"PASS board budgets: {len(groups)} groups within their shares at {' and '.join(corners)} corners, "
          f"split and flat slack within {arguments.tolerance * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL board budgets: {error.strerror}: {error.filename}")
        sys.exit(1)
