#!/usr/bin/env python3
"""Spare cell clusters of a routed design: the plan from the start DEF, and the check of the result's DEF."""
import argparse
import heapq
import math
import re
import struct
import sys
import zlib

import numpy

# one cluster, the same everywhere: gates at the drive strength that the design mostly uses, and a flip-flop of
# the registers' own type
CONTENT = [
    ("nand2", "sg13g2_nand2_1"),
    ("nand3", "sg13g2_nand3_1"),
    ("nor2", "sg13g2_nor2_1"),
    ("nor3", "sg13g2_nor3_1"),
    ("a21oi", "sg13g2_a21oi_1"),
    ("xor2", "sg13g2_xor2_1"),
    ("mux2", "sg13g2_mux2_1"),
    ("inv", "sg13g2_inv_1"),
    ("buf", "sg13g2_buf_1"),
    ("flop", "sg13g2_sdfrbpq_1"),
]
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_LOADS = 8
NOT_LOGIC = re.compile(r"^(sg13g2_fill_|sg13g2_Filler|sg13g2_IOPad|sg13g2_Corner|sg13g2_decap|bondpad_|RM_IHPSG13_)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(text):
    sys.exit(f"FAIL spares: {text}")


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no size")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            directions = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                use = re.search(r"USE\s+(\S+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                directions[pin] = direction.group(1) if direction else None
            pins[name] = directions
    if not sizes:
        fail("no macros in the LEF files")
    return sizes, pins


def read_def(path, want_nets):
    """Placed components and, where asked, the pins of the nets that touch a spare cell."""
    cells = {}
    nets = {}
    units = None
    die = None
    section = None
    pending = ""
    members = []
    collecting = False
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and want_nets:
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    if pending.strip():
                        fail(f"unfinished component at the end of the section: {pending.strip()[:80]}")
                    section = None
                    if not want_nets:
                        break
                    continue
                pending += line
                if ";" not in line:
                    continue
                entry, pending = pending, ""
                match = COMPONENT.match(entry)
                if not match:
                    if "UNPLACED" in entry:
                        name = entry.split()[1]
                        fail(f"component {name} is not placed")
                    fail(f"unparsed component: {entry.strip()[:100]}")
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                words = line.split(None, 2)
                if words and words[0] == "-":
                    members = nets.setdefault(words[1], [])
                    collecting = True
                    line = words[2] if len(words) > 2 else ""
                if collecting:
                    head = re.split(r"[+;]", line, maxsplit=1)
                    members.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                    if len(head) > 1:
                        collecting = False
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if not cells:
        fail(f"{path} has no placed components")
    if want_nets and not nets:
        fail(f"{path} has no nets")
    scale = 1.0 / units
    placed = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in cells.items()}
    return placed, nets, [value * scale for value in die]


def centres(cells, sizes, keep):
    names = []
    points = []
    for name, (master, x, y, orient) in cells.items():
        if not keep(name, master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        names.append(name)
        points.append((x + width / 2, y + height / 2))
    return names, numpy.array(points, dtype=float)


def is_logic(name, master):
    return not NOT_LOGIC.match(master)


def blockages(cells, sizes, margin):
    boxes = []
    for name, (master, x, y, orient) in cells.items():
        if master.startswith("RM_IHPSG13_"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x - margin, y - margin, x + width + margin, y + height + margin))
    return boxes


def complete(chosen, covers, count):
    """Adds the candidate that covers the most uncovered cells until every cell is covered."""
    chosen = list(chosen)
    uncovered = numpy.ones(count, dtype=bool)
    for number in chosen:
        uncovered[covers[number]] = False
    heap = [(-int(uncovered[cover].sum()), number) for number, cover in enumerate(covers)]
    heapq.heapify(heap)
    while uncovered.any():
        _, number = heapq.heappop(heap)
        current = int(uncovered[covers[number]].sum())
        if current == 0:
            continue
        if heap and current < -heap[0][0]:
            heapq.heappush(heap, (-current, number))
            continue
        chosen.append(number)
        uncovered[covers[number]] = False
    return chosen


def shrink(chosen, covers, candidates, count, radius):
    chosen = list(chosen)
    while True:
        times = numpy.zeros(count, dtype=int)
        for number in chosen:
            times[covers[number]] += 1
        redundant = [number for number in chosen if numpy.all(times[covers[number]] > 1)]
        if redundant:
            chosen.remove(min(redundant, key=lambda number: len(covers[number])))
            continue
        merged = False
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                a, b = candidates[chosen[first]], candidates[chosen[second]]
                if math.hypot(*(a - b)) > 2 * radius:
                    continue
                own = numpy.zeros(count, dtype=bool)
                for number in (chosen[first], chosen[second]):
                    cover = covers[number]
                    own[cover[times[cover] == 1]] = True
                total = int(own.sum())
                middle = (a + b) / 2
                near = numpy.flatnonzero(numpy.hypot(candidates[:, 0] - middle[0], candidates[:, 1] - middle[1]) < radius)
                for number in near:
                    if int(own[covers[number]].sum()) == total:
                        pair = (chosen[first], chosen[second])
                        chosen = [other for other in chosen if other not in pair] + [int(number)]
                        merged = True
                        break
                if merged:
                    break
            if merged:
                break
        if not merged:
            return chosen


def nearest(points, sites):
    """Distance from each point to its nearest site, and that site's index."""
    best = numpy.full(len(points), numpy.inf)
    index = numpy.zeros(len(points), dtype=int)
    for number, (x, y) in enumerate(sites):
        distance = numpy.hypot(points[:, 0] - x, points[:, 1] - y)
        closer = distance < best
        best[closer] = distance[closer]
        index[closer] = number
    return best, index


def plan(args):
    sizes, pins = read_lef(args.lef)
    cells, _, _ = read_def(args.def_file, False)
    names, points = centres(cells, sizes, is_logic)
    if len(points) == 0:
        fail("no standard cells")
    _, free_points = centres(cells, sizes, lambda name, master: master.startswith("sg13g2_fill_"))
    free_area = numpy.array([sizes[cells[name][0]][0] * sizes[cells[name][0]][1]
                             for name in cells if cells[name][0].startswith("sg13g2_fill_")])
    core = (points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max())
    boxes = blockages(cells, sizes, args.macro_margin)
    radius = args.limit - args.allowance
    cluster_area = sum(sizes[master][0] * sizes[master][1] for _, master in CONTENT)

    # candidate centres on a grid, inside the rows that hold cells, away from the memories, with free sites near
    step = args.step
    xs = numpy.arange(core[0], core[2] + step, step)
    ys = numpy.arange(core[1], core[3] + step, step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    candidates = numpy.column_stack([grid_x.ravel(), grid_y.ravel()])
    inside = numpy.ones(len(candidates), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        inside &= ~((candidates[:, 0] > x0) & (candidates[:, 0] < x1) & (candidates[:, 1] > y0) & (candidates[:, 1] < y1))
    candidates = candidates[inside]
    bins = {}
    reach = args.room_reach
    for (x, y), area in zip(free_points, free_area):
        key = (int(x // reach), int(y // reach))
        bins[key] = bins.get(key, 0.0) + area
    room = numpy.array([sum(bins.get((int(x // reach) + i, int(y // reach) + j), 0.0)
                            for i in (-1, 0, 1) for j in (-1, 0, 1)) for x, y in candidates])
    candidates = candidates[room >= args.room * cluster_area]
    if len(candidates) == 0:
        fail("no candidate centre has room for a cluster")

    # cells each candidate covers, found through square bins of the radius
    cell_bins = {}
    for number, (x, y) in enumerate(points):
        cell_bins.setdefault((int(x // radius), int(y // radius)), []).append(number)
    cell_bins = {key: numpy.array(value) for key, value in cell_bins.items()}
    covers = []
    for x, y in candidates:
        found = [cell_bins[key] for key in ((int(x // radius) + i, int(y // radius) + j)
                                              for i in (-1, 0, 1) for j in (-1, 0, 1)) if key in cell_bins]
        if not found:
            covers.append(numpy.zeros(0, dtype=int))
            continue
        near = numpy.concatenate(found)
        distance = numpy.hypot(points[near, 0] - x, points[near, 1] - y)
        covers.append(near[distance <= radius])
    if not numpy.all(numpy.isin(numpy.arange(len(points)), numpy.concatenate(covers))):
        lonely = numpy.setdiff1d(numpy.arange(len(points)), numpy.concatenate(covers))
        fail(f"{len(lonely)} cells are out of reach of every candidate centre, such as {names[lonely[0]]}")

    # Greedy covering, from scratch and from hexagonal lattices at several offsets. Each result is then shrunk by
    # dropping redundant clusters and merging pairs whose own cells one centre can take. The fewest clusters win.
    results = [shrink(complete([], covers, len(points)), covers, candidates, len(points), radius)]
    pitch = math.sqrt(3) * radius
    for shift_x in numpy.linspace(0, pitch, 4, endpoint=False):
        for shift_y in numpy.linspace(0, 1.5 * radius, 3, endpoint=False):
            lattice = []
            for row, y in enumerate(numpy.arange(core[1] - 1.5 * radius + shift_y, core[3] + 1.5 * radius, 1.5 * radius)):
                offset = pitch / 2 if row % 2 else 0.0
                for x in numpy.arange(core[0] - pitch + shift_x + offset, core[2] + pitch, pitch):
                    distance = numpy.hypot(candidates[:, 0] - x, candidates[:, 1] - y)
                    best = int(numpy.argmin(distance))
                    if distance[best] < 0.3 * radius and len(covers[best]):
                        lattice.append(best)
            seed = sorted(set(lattice))
            results.append(shrink(complete(seed, covers, len(points)), covers, candidates, len(points), radius))
    chosen = min(results, key=len)
    sites = candidates[chosen]
    order = numpy.lexsort((sites[:, 0], -sites[:, 1]))
    sites = sites[order]

    distance, _ = nearest(points, sites)
    worst = int(numpy.argmax(distance))
    spares = len(sites) * len(CONTENT)
    hexagon = 3 * math.sqrt(3) / 2 * radius ** 2
    groups = tie_groups(pins)
    lines = [
        f"standard cells: {len(points)}",
        f"clusters: {len(sites)} (radius {radius:g} um for the limit of {args.limit:g} um less {args.allowance:g} um for legalization)",
        f"cells a cluster: {len(CONTENT)} and {len(groups)} tie cells",
        f"spare cells: {spares}, {100.0 * spares / len(points):.2f}% of the standard cells",
        f"largest distance to the nearest cluster: {distance[worst]:.1f} um ({names[worst]})",
        f"coverings tried: greedy {len(results[0])}, from lattices {min(len(result) for result in results[1:])} to "
        f"{max(len(result) for result in results[1:])} clusters",
        f"candidate centres: {len(candidates)} on a {step:g} um grid; hexagonal covering of the cells' bounding box "
        f"less the memories would take about {math.ceil(((core[2] - core[0]) * (core[3] - core[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)) / hexagon)}",
    ]
    print("\n".join(f"spares: {line}" for line in lines))
    if distance[worst] > args.limit:
        fail(f"{names[worst]} lies {distance[worst]:.1f} um from the nearest cluster, over {args.limit:g} um")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.clusters, "w") as stream:
        stream.write("name\tx\ty\n")
        for number, (x, y) in enumerate(sites):
            stream.write(f"c{number}\t{x:.2f}\t{y:.2f}\n")
    write_cells(args.cells, sites, groups)


def tie_groups(pins):
    """Input pins of one cluster, shared out among the fewest tie cells of at most TIE_LOADS loads each."""
    for _, master in CONTENT + [("tie", TIE_MASTER)]:
        if master not in pins or None in pins[master].values():
            fail(f"{master} is missing from the LEF files or has a pin without a direction")
    loads = [(short, pin) for short, master in CONTENT for pin, direction in sorted(pins[master].items())
             if direction == "INPUT"]
    ties = math.ceil(len(loads) / TIE_LOADS)
    return [loads[number::ties] for number in range(ties)]


def write_cells(path, sites, groups):
    lines = []
    for number, (x, y) in enumerate(sites):
        cluster = f"spare_c{number}"
        for tie in range(1, len(groups) + 1):
            lines.append(f"net\t{cluster}_low_{tie}")
        for short, master in CONTENT:
            lines.append(f"cell\t{cluster}_{short}\t{master}\t{x:.2f}\t{y:.2f}")
        for tie, group in enumerate(groups, 1):
            lines.append(f"cell\t{cluster}_tie0_{tie}\t{TIE_MASTER}\t{x:.2f}\t{y:.2f}")
            lines.append(f"connect\t{cluster}_tie0_{tie}\t{TIE_PIN}\t{cluster}_low_{tie}")
            for short, pin in group:
                lines.append(f"connect\t{cluster}_{short}\t{pin}\t{cluster}_low_{tie}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check(args):
    sizes, pins = read_lef(args.lef)
    cells, nets, die = read_def(args.def_file, True)
    errors = []
    try:
        with open(args.clusters) as stream:
            header = stream.readline().split()
            plan_rows = [line.split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail(str(error))
    if header != ["name", "x", "y"] or not plan_rows or any(len(row) != 3 for row in plan_rows):
        fail(f"{args.clusters} is not a cluster list of name, x and y")
    groups = tie_groups(pins)

    # every planned spare and tie is there
    expected = {}
    for name, _, _ in plan_rows:
        cluster = f"spare_{name}"
        for short, master in CONTENT:
            expected[f"{cluster}_{short}"] = (cluster, master)
        for tie in range(1, len(groups) + 1):
            expected[f"{cluster}_tie0_{tie}"] = (cluster, TIE_MASTER)
    for name, (cluster, master) in expected.items():
        if name not in cells:
            errors.append(f"{name} is missing")
        elif cells[name][0] != master:
            errors.append(f"{name} is a {cells[name][0]}, not a {master}")
    extra = [name for name in cells if name.startswith("spare_") and name not in expected]
    if extra:
        errors.append(f"{len(extra)} spare cells outside the plan, such as {extra[0]}")

    # inputs on a tie of their own cluster, outputs open, at most TIE_LOADS loads a tie
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst.startswith("spare_"):
                pin_net[(inst, pin)] = net
    for name, (cluster, master) in expected.items():
        if name not in cells:
            continue
        for pin, direction in pins[master].items():
            net = pin_net.get((name, pin))
            if master == TIE_MASTER:
                if net is None or not net.startswith(cluster + "_"):
                    errors.append(f"{name}/{pin} drives no net of its cluster")
                    continue
                loads = [member for member in nets[net] if member != (name, pin)]
                if not loads or len(loads) > TIE_LOADS:
                    errors.append(f"{name} drives {len(loads)} loads, against 1 to {TIE_LOADS}")
                for inst, _ in loads:
                    if not inst.startswith(cluster + "_"):
                        errors.append(f"{name} drives {inst}, outside its cluster")
            elif direction == "INPUT":
                if net is None:
                    errors.append(f"{name}/{pin} is not connected")
                    continue
                drivers = [(inst, port) for inst, port in nets[net]
                           if inst in cells and cells[inst][0] == TIE_MASTER and port == TIE_PIN]
                if len(drivers) != 1 or not drivers[0][0].startswith(cluster + "_tie0_"):
                    errors.append(f"{name}/{pin} is on {net}, which no tie of {cluster} drives")
            elif net is not None:
                errors.append(f"{name}/{pin} is connected to {net}, and should be open")

    # reach of the placed clusters over every other standard cell
    logic_names, points = centres(cells, sizes, lambda name, master: is_logic(name, master) and not name.startswith("spare_"))
    placed = {}
    for name, (cluster, master) in expected.items():
        if name in cells and master != TIE_MASTER:
            width, height = sizes[master]
            placed.setdefault(cluster, []).append((cells[name][1] + width / 2, cells[name][2] + height / 2))
    sites = numpy.array([numpy.mean(value, axis=0) for value in placed.values()])
    if len(sites) == 0:
        errors.append("no cluster is placed")
        distance = numpy.array([numpy.inf])
        worst = 0
        spread = 0.0
    else:
        spread = max(max(math.hypot(x - site[0], y - site[1]) for x, y in value)
                     for site, value in zip(sites, placed.values()))
        distance, _ = nearest(points, sites)
        worst = int(numpy.argmax(distance))
        if distance[worst] > args.limit:
            errors.append(f"{logic_names[worst]} lies {distance[worst]:.1f} um from the nearest cluster, over {args.limit:g} um")
    lines = [
        f"clusters placed: {len(sites)} of {len(plan_rows)}",
        f"spare cells: {sum(1 for name in expected if name in cells)} of {len(expected)}, ties included",
        f"standard cells other than spares: {len(points)}",
        f"largest distance to the nearest placed cluster: {distance[worst]:.1f} um",
        f"largest distance of a spare from its cluster's centre: {spread:.1f} um",
        f"errors: {len(errors)}",
    ]
    lines += errors[:20]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(f"spares: {line}" for line in lines))
    if args.picture:
        picture(args.picture, cells, sizes, sites, args.limit, die)
    if errors:
        fail(f"{len(errors)} errors in {args.def_file}, see {args.report}")


def picture(path, cells, sizes, sites, limit, die):
    scale = 0.25
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = (16, 16, 24)
    for name, (master, x, y, _) in cells.items():
        if master.startswith("sg13g2_fill_"):
            continue
        w, h = sizes.get(master, (0.48, 3.78))
        left, right = int(x * scale), max(int((x + w) * scale), int(x * scale) + 1)
        top, bottom = int((die[3] - y - h) * scale), max(int((die[3] - y) * scale), int((die[3] - y - h) * scale) + 1)
        colour = (64, 72, 112) if is_logic(name, master) else (90, 90, 90)
        image[max(top, 0):bottom, max(left, 0):right] = colour
    rows, columns = numpy.mgrid[0:height, 0:width]
    for x, y in sites:
        u, v = x * scale, (die[3] - y) * scale
        ring = numpy.abs(numpy.hypot(columns - u, rows - v) - limit * scale) < 0.6
        image[ring] = (200, 200, 200)
    for name, (master, x, y, _) in cells.items():
        if name.startswith("spare_"):
            u, v = int(x * scale), int((die[3] - y) * scale)
            image[max(v - 2, 0):v + 2, max(u - 2, 0):u + 2] = (240, 160, 32)
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))
    print(f"spares: picture {path}, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["plan", "check"])
    parser.add_argument("--def", dest="def_file", required=True, help="start DEF to plan, or result DEF to check")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, memory and pad LEF files")
    parser.add_argument("--clusters", required=True, help="cluster list, written by plan and read by check")
    parser.add_argument("--cells", help="spare cells, ties and their connections, written by plan")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", help="PNG of the die with the spares and their reach, written by check")
    parser.add_argument("--limit", type=float, default=150.0, help="largest distance of a cell to a cluster, um")
    parser.add_argument("--allowance", type=float, default=5.0, help="room for legalization within the limit, um")
    parser.add_argument("--step", type=float, default=10.0, help="pitch of the candidate centres, um")
    parser.add_argument("--macro-margin", type=float, default=30.0, help="distance of a centre from a memory, um")
    parser.add_argument("--room", type=float, default=4.0, help="free area near a centre, in clusters' areas")
    parser.add_argument("--room-reach", type=float, default=15.0, help="bin of the free area near a centre, um")
    args = parser.parse_args()
    if args.mode == "plan":
        if not args.cells:
            fail("plan needs --cells")
        plan(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
