#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import glob
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL board budgets: {message}")
    sys.exit(1)


# rows of the first list-table under a section, as lists of cell texts
def budget_table(path, title):
    with open(path) as stream:
        lines = stream.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines[:-1]) if line.strip() == title and set(lines[i + 1]) == {"-"})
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


# arrival in ns at a pin of a pad cell on a path
def pad_arrival(points, pin):
    found = [point["arrival"] * 1e9 for point in points
             if point.get("cell", "").startswith("sg13g2_IOPad") and point["pin"].endswith("/" + pin)]
    return found[-1] if found else None


# pad cell, core routing and clock insertion of one checked path, with its slack, in ns
def split_path(check, forwarded):
    data = check.get("source_path", [])
    launch = check.get("source_clock_path", [])
    capture = check.get("target_clock_path", [])
    parts = {}
    if data and "/" not in data[0]["pin"]:
        pad, core_side = pad_arrival(data, "pad"), pad_arrival(data, "p2c")
        if pad is None or core_side is None:
            return None
        parts["pad cell"] = core_side - pad
        parts["board driver"] = pad - data[0]["arrival"] * 1e9
        parts["core routing"] = data[-1]["arrival"] * 1e9 - core_side
        clock = capture
    else:
        pad, core_side = pad_arrival(data, "pad"), pad_arrival(data, "c2p")
        if pad is None or core_side is None or not launch:
            return None
        parts["pad cell"] = pad - core_side
        parts["core routing"] = core_side - launch[-1]["arrival"] * 1e9
        clock = launch
    clock_pad = pad_arrival(clock, "pad")
    if clock and clock_pad is not None:
        parts["clock insertion"] = clock[-1]["arrival"] * 1e9 - clock_pad
    target = forwarded.get((check.get("target_clock"), check.get("target_clock_edge")))
    if target:
        side = "late" if check["path_type"] == "max" else "early"
        parts["forwarded clock insertion"] = float(target[f"insertion_{side}"])
        parts["forwarded clock pad"] = float(target[f"pad_{side}"])
    parts["slack"] = check["slack"] * 1e9
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", required=True)
    parser.add_argument("--section", default="Board timing budgets")
    parser.add_argument("--paths", nargs=2, action="append", metavar=("CORNER", "FOLDER"), required=True)
    arguments = parser.parse_args()

    rows = budget_table(arguments.spec, arguments.section)
    header = [cell.lower() for cell in rows[0]]
    for column in ("group", "board figure", "pad cell", "core routing", "clock insertion"):
        if column not in header:
            fail(f"the budget table has no column '{column}'")
    groups = []
    for row in rows[1:]:
        entry = dict(zip(header, row))
        ports = re.findall(r"``([^`]+)``", entry["group"].split("(", 1)[-1]) if "(" in entry["group"] else []
        if not ports:
            fail(f"the budget row '{entry['group']}' names no ports")
        groups.append((re.sub(r"\s*\(.*", "", entry["group"]), ports, entry))

    # worst checked path of each group, at each end of the window and each corner
    measured = {}
    for corner, folder in arguments.paths:
        files = sorted(glob.glob(os.path.join(folder, "*.json")))
        if not files:
            fail(f"no paths in {folder}")
        forwarded = {}
        try:
            with open(os.path.join(folder, "forwarded.tsv")) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    forwarded[row["clock"], row["edge"]] = row
        except OSError as error:
            fail(f"{error.strerror}: {os.path.join(folder, 'forwarded.tsv')}")
        for path in files:
            try:
                with open(path) as stream:
                    checks = json.load(stream).get("checks", [])
            except (OSError, ValueError) as error:
                fail(f"cannot read {path}: {error}")
            for check in checks:
                if check.get("type") not in ("check", "output_delay"):
                    continue
                port = check["startpoint"] if "/" not in check["startpoint"] else check["endpoint"]
                base = port.split("[")[0]
                for name, patterns, _ in groups:
                    if not any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                        continue
                    key = (name, corner, "setup" if check["path_type"] == "max" else "hold")
                    if key not in measured or check["slack"] < measured[key][1]["slack"]:
                        measured[key] = (port, check, forwarded)

    # one table for each group, with the budget beside the measured split
    columns = [(corner, kind) for corner, _ in arguments.paths for kind in ("setup", "hold")]
    items = ["pad cell", "board driver", "core routing", "clock insertion", "forwarded clock insertion",
             "forwarded clock pad", "slack"]
    results = []
    missing = []
    for name, patterns, entry in groups:
        print(f"\n{name} ({', '.join(patterns)}): {entry['board figure'].replace('``', '')}")
        splits = {}
        for column in columns:
            if (name, *column) not in measured:
                missing.append(f"{name} {' '.join(column)}")
                continue
            port, check, forwarded = measured[name, *column]
            parts = split_path(check, forwarded)
            if parts is None:
                fail(f"cannot split the path of {port} ({name}, {' '.join(column)}) into pad, routing and clock")
            splits[column] = (port, parts)
            results.append((parts["slack"], name, column, port))
        print(f"  {'':26}" + "".join(f"{corner + ' ' + kind:>16}" for corner, kind in columns) + "  budget")
        for item in items:
            values = [f"{splits[column][1][item]:16.3f}" if column in splits and item in splits[column][1]
                      else f"{'':16}" for column in columns]
            if not "".join(values).strip():
                continue
            budget = entry.get(item, "").replace("``", "")
            print(f"  {item:26}" + "".join(values) + (f"  {budget}" if budget else ""))
        print(f"  {'worst port':26}" + "".join(f"{splits[column][0] if column in splits else '':>16}"
                                               for column in columns))

    print()
    if missing:
        print(f"FAIL board budgets: no checked path for {', '.join(missing)}")
        return 1
    broken = [f"{name} {' '.join(column)} by {-slack:.3f} ns at {port}" for slack, name, column, port in results
              if slack < 0]
    if broken:
        print(f"FAIL board budgets: {len(broken)} broken: {'; '.join(broken)}")
        return 1
    slack, name, column, port = min(results)
    print(f"PASS board budgets: {len(groups)} groups met at every corner, worst slack {slack:.3f} ns "
          f"({name}, {' '.join(column)}, at {port})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL board budgets: {error.strerror}: {error.filename}")
        sys.exit(1)
