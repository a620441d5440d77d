#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

SETUP = ("setup", "output setup", "recovery", "latch setup")
HOLD = ("hold", "output hold", "removal")
REPORTS = ("setup.rpt", "hold.rpt", "sta.tsv")


def fail(message):
    print(f"FAIL timing reports: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# the sign-off run must have judged this very layout
def same_layout(report, design):
    named = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".def")}
    if not named:
        fail("the sign-off report names no DEF among its inputs")
    mine = digest(design)
    if mine not in named.values():
        fail(f"the sign-off run judged {', '.join(named)}, which differs from {design}")
    return next(path for path, value in named.items() if value == mine)


# pad groups from the board budget table, by the port names in their first column
def pad_groups(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    title = "Board timing budgets"
    try:
        start = next(i for i, line in enumerate(lines[:-1]) if line.strip() == title and set(lines[i + 1]) == {"-"})
    except StopIteration:
        fail(f"{path} has no section '{title}'")
    groups = []
    in_table = False
    for line in lines[start + 2:]:
        if line.startswith(".. list-table::"):
            in_table = True
        elif in_table and re.match(r"^\S", line):
            break
        row = re.match(r"^\s+\* - (.*)$", line)
        if in_table and row and "(" in row.group(1):
            name = re.sub(r"\s*\(.*", "", row.group(1)).strip()
            ports = re.findall(r"``([^`]+)``", row.group(1).split("(", 1)[1])
            groups.append((name, ports))
    if not groups:
        fail(f"cannot read the pad groups under '{title}' in {path}")
    return groups


def read_slacks(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                rows.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            except ValueError:
                fail(f"cannot read line {number} of {path}")
    if not rows:
        fail(f"{path} holds no slack")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    modes = [mode["name"] for mode in config.get("mode", [])]
    corners = [corner["name"] for corner in config.get("corner", [])]
    if not modes or not corners:
        fail(f"{arguments.config} lists no mode or no corner")

    report_path = os.path.join(arguments.signoff, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except ValueError as error:
        fail(f"cannot read {report_path}: {error}")
    layout = same_layout(report, arguments.design)
    checks = report.get("checks", {})
    for name in ("slack", "clocks"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            fail(f"the sign-off run has no verdict of its {name} check ({checks.get(name, {}).get('status', 'not run')})")
    items = {item["name"]: item for item in checks["slack"]["items"]}

    ports = {}
    groups = pad_groups(arguments.spec)
    lines = [f"timing from {arguments.signoff}, sign-off verdict {report.get('verdict')}, layout {layout}",
             f"slack check {checks['slack']['status']}, clock check {checks['clocks']['status']}", ""]
    summary = []
    port_rows = []
    for mode in modes:
        for corner in corners:
            folder = os.path.join(arguments.signoff, "timing", mode, corner)
            for name in REPORTS:
                if not os.path.isfile(os.path.join(folder, name)):
                    fail(f"no {name} for mode {mode} at corner {corner} in {folder}")
            target = os.path.join(arguments.out, mode, corner)
            os.makedirs(target, exist_ok=True)
            for name in ("setup.rpt", "hold.rpt"):
                shutil.copy(os.path.join(folder, name), target)

            # worst path and total negative slack on each side
            rows = read_slacks(os.path.join(folder, "sta.tsv"))
            figures = {}
            for side, kinds in (("setup", SETUP), ("hold", HOLD)):
                chosen = [row for row in rows if row[1] in kinds]
                if not chosen:
                    fail(f"no {side} slack for mode {mode} at corner {corner}")
                worst = min(chosen, key=lambda row: row[2])
                total = sum(min(row[2], 0.0) for row in chosen)
                judged = [float(item["text"].split()[0]) for key, item in items.items()
                          if key.split("/")[0].replace("_", " ") in kinds and key.endswith(f"/{mode}/{corner}")]
                if not judged:
                    fail(f"the slack check has no {side} item for mode {mode} at corner {corner}")
                if abs(min(judged) - worst[2]) > 0.001:
                    fail(f"sta.tsv gives {worst[2]:.4f} ns and the slack check {min(judged):.4f} ns of {side} slack "
                         f"for mode {mode} at corner {corner}")
                figures[side] = (worst, total, sum(row[2] < 0 for row in chosen))
            for side in ("setup", "hold"):
                worst, total, failing = figures[side]
                summary.append(f"{mode:6} {corner:16} {side:6} {worst[2]:9.3f} {total:9.3f} {failing:8d}  "
                               f"{worst[1]}: {worst[4]} to {worst[3]}")

            # Each port's slack comes from the worst path of each endpoint, so a port whose path is not the
            # worst into any endpoint does not show.
            for path_type, kind, slack, endpoint, startpoint in rows:
                for port in {endpoint, startpoint}:
                    if "/" in port:
                        continue
                    side = "setup" if kind in SETUP else "hold" if kind in HOLD else None
                    if side:
                        key = (mode, corner, side, port)
                        ports[key] = min(ports.get(key, slack), slack)

            for name, patterns in groups + [("other ports", ["*"])]:
                cells = []
                for side in ("setup", "hold"):
                    found = [(slack, port) for (m, c, s, port), slack in ports.items()
                             if (m, c, s) == (mode, corner, side) and
                             any(fnmatch.fnmatchcase(port.split("[")[0], pattern) for pattern in patterns) and
                             (name != "other ports" or not any(
                                 fnmatch.fnmatchcase(port.split("[")[0], pattern)
                                 for _, group in groups for pattern in group))]
                    cells.append(f"{min(found)[0]:9.3f}  {min(found)[1]:14}" if found else f"{'no path':>9}  {'':14}")
                port_rows.append(f"{mode:6} {corner:16} {name:36} " + " ".join(cells))

    lines += ["worst slack (ns), total negative slack (ns) and failing endpoints by mode and corner", "",
              f"{'mode':6} {'corner':16} {'check':6} {'worst':>9} {'total':>9} {'failing':>8}  worst path"]
    lines += summary
    lines += ["", "worst port slack (ns) by pad group, on each endpoint's worst path", "",
              f"{'mode':6} {'corner':16} {'group':36} {'setup':>9}  {'port':14} {'hold':>9}  {'port':14}"]
    lines += port_rows

    clock_lines = [f"{item['status']:4} {item['name']}: {item['text']}" for item in checks["clocks"]["items"]
                   if item["name"].startswith("port_skew")]
    latency = checks["clocks"].get("figures", {}).get("clock_latency_ns", {}).get("value")
    lines += ["", "clock arrival at the port registers, from the sign-off run", ""] + clock_lines
    if latency is not None:
        lines.append(f"mean core_clk arrival {latency:.3f} ns at the slow corner")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + summary))
    worst = min(float(line.split()[3]) for line in summary)
    print(f"PASS timing reports: {len(modes)} modes at {len(corners)} corners complete, worst slack {worst:.3f} ns, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(f"{error.strerror}: {error.filename}")
