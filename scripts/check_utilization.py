#!/usr/bin/env python3
import argparse
import math
import re
import sys


def fail(message):
    print(f"FAIL core utilization: {message}")
    sys.exit(1)


# class and size in um of every macro, and the size of every site
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if size is None:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            classes = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            macros[name] = (classes.group(1).split() if classes else [], width, height)
    return macros, sites


# master of each instance in the top module of a flat netlist
def netlist_masters(path, top, macros):
    with open(path) as stream:
        text = stream.read()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b.*?;(.*?)^\s*endmodule\b", text, re.M | re.S)
    if module is None:
        fail(f"{path} has no module {top}")
    masters = []
    for statement in module.group(1).split(";"):
        words = statement.split(None, 1)
        if words and words[0] in macros:
            masters.append(words[0])
    return masters


def read_def(path, macros, sites):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        if site not in sites:
            fail(f"site {site} of {path} is in no LEF")
        width, height = sites[site]
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + (int(count_x) - 1) * float(step_x) / units + width,
                     y + (int(count_y) - 1) * float(step_y) / units + height))
    placed = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        if master not in macros:
            fail(f"master {master} of {path} is in no LEF")
        kind, width, height = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        placed.append((name, master, kind, (x, y, x + width, y + height)))
    if not rows or not placed:
        fail(f"{path} has no rows or no placed components")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return die, core, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--scan-flop-map", nargs="+", default=[])
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--above", type=float, default=0.005, help="points above the target that still pass")
    parser.add_argument("--spares", action="store_true", help="count the layout's spare cells into the outline")
    arguments = parser.parse_args()

    macros, sites = read_lefs(arguments.lef)
    scan_twin = dict(zip(arguments.scan_flop_map[::2], arguments.scan_flop_map[1::2]))

    # cells and macros of the synthesized netlist, with every flop as its scan twin, as the outline was sized
    cell_area = 0.0
    macro_area = 0.0
    for master in netlist_masters(arguments.netlist, arguments.top, macros):
        kind = macros[master][0]
        if kind[:1] == ["BLOCK"]:
            macro_area += macros[master][1] * macros[master][2]
        elif kind[:1] == ["CORE"]:
            twin = scan_twin.get(master, master)
            cell_area += macros[twin][1] * macros[twin][2]
    if cell_area == 0 or macro_area == 0:
        fail(f"{arguments.netlist} has no cells or no macros")

    die, core, placed = read_def(arguments.layout, macros, sites)
    die_side = max(die[2] - die[0], die[3] - die[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if arguments.spares:
        spares = [(box[2] - box[0]) * (box[3] - box[1]) for name, master, kind, box in placed
                  if name.startswith("spare_")]
        if not spares:
            fail(f"{arguments.layout} has no spare cells")
        print(f"spare cells {len(spares)}, {sum(spares):,.0f} um2")
        cell_area += sum(spares)
    utilization = 100 * (cell_area + macro_area) / core_area

    # the smallest die that holds each side's pads between two corners
    lengths = {"south": 0.0, "north": 0.0, "west": 0.0, "east": 0.0}
    corner = 0.0
    outside = math.inf
    for name, master, kind, box in placed:
        if kind[:1] != ["PAD"]:
            continue
        distances = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
        side = min(distances, key=distances.get)
        outside = min(outside, distances[side])
        if "corner" in master.lower():
            corner = max(corner, box[2] - box[0], box[3] - box[1])
            continue
        if "SPACER" in kind:
            continue
        lengths[side] += box[2] - box[0] if side in ("south", "north") else box[3] - box[1]
    if corner == 0 or outside == math.inf:
        fail(f"{arguments.layout} has no pad ring with corners")
    ring_side = max(lengths.values()) + 2 * corner + 2 * outside

    # die at the target, with the layout's own margin between core and die
    margin = die_side - math.sqrt(core_area)
    target_side = math.sqrt((cell_area + macro_area) / (arguments.target / 100)) + margin
    placed_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, master, kind, box in placed
                      if kind[:1] == ["BLOCK"] or (kind[:1] == ["CORE"] and "SPACER" not in kind
                                                   and not re.search(r"_(fill|decap)_", master)))

    print(f"synthesized cells {cell_area:,.0f} um2 as scan flops, macros {macro_area:,.0f} um2, "
          f"core {core_area:,.0f} um2 in a die of {die_side:,.0f} um")
    print(f"the target of {arguments.target:g}% needs a die of {target_side:,.0f} um and the pad ring one of "
          f"{ring_side:,.0f} um")
    print(f"the placed cells and macros, with the clock tree, repair and tie cells, fill {100 * placed_area / core_area:.1f}%"
          f" of the core")

    line = f"{utilization:.2f}% of the core at synthesis, target {arguments.target:g}%"
    if arguments.above > 0.005:
        line += f" to {arguments.target + arguments.above:g}%"
    if utilization > arguments.target + arguments.above:
        print(f"FAIL core utilization: {line}, so the core is too small")
        return 1
    if utilization >= arguments.target - arguments.tolerance:
        print(f"PASS core utilization: {line}, outline sized at the target")
        return 0
    if ring_side >= target_side and die_side <= ring_side + 1.0:
        print(f"PASS core utilization: {line}, the pad ring sets the die")
        return 0
    print(f"FAIL core utilization: {line}, in a die of {die_side:,.0f} um that neither the target nor the pad ring needs")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL core utilization: {error.strerror}: {error.filename}")
        sys.exit(1)
