#!/usr/bin/env python3
"""Spare cell clusters planned on a floorplan, before any standard cell is placed."""
import argparse
import math
import sys

import numpy

import spare_plan


def read_boxes(path):
    boxes = []
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 5:
                    spare_plan.fail(f"{path}: expected a name and four coordinates, got '{line.strip()}'")
                boxes.append(tuple(float(value) for value in words[1:]))
    except OSError as error:
        spare_plan.fail(str(error))
    if not boxes:
        spare_plan.fail(f"{path} holds no macros")
    return boxes


def outside(points, boxes, margin):
    keep = numpy.ones(len(points), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        keep &= ~((points[:, 0] > x0 - margin) & (points[:, 0] < x1 + margin) &
                  (points[:, 1] > y0 - margin) & (points[:, 1] < y1 + margin))
    return points[keep]


def grid(core, step, inset):
    xs = numpy.arange(core[0] + inset, core[2] - inset + step / 2, step)
    ys = numpy.arange(core[1] + inset, core[3] - inset + step / 2, step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    return numpy.column_stack([grid_x.ravel(), grid_y.ravel()])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--macros", required=True, help="name and box of each SRAM, one a line")
    parser.add_argument("--halo", type=float, required=True, help="keep-out round each SRAM, where no cell stands")
    parser.add_argument("--macro-margin", type=float, default=30.0)
    parser.add_argument("--edge-margin", type=float, default=20.0)
    parser.add_argument("--limit", type=float, default=150.0)
    parser.add_argument("--allowance", type=float, default=5.0)
    parser.add_argument("--count", type=int, required=True, help="clusters wanted, at least the covering's")
    parser.add_argument("--spacing", type=float, default=40.0, help="least distance between two centres")
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--sample", type=float, default=5.0)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, pins = spare_plan.read_lef(args.lef)
    boxes = read_boxes(args.macros)
    radius = args.limit - args.allowance

    # every point of the rows outside the SRAM halos, where a cell can stand, and the candidate centres
    points = outside(grid(args.core, args.sample, args.sample / 2), boxes, args.halo)
    candidates = outside(grid(args.core, args.step, args.edge_margin), boxes, args.macro_margin)
    if len(points) == 0 or len(candidates) == 0:
        spare_plan.fail("no free rows or no candidate centres in the core")

    bins = {}
    for number, (x, y) in enumerate(points):
        bins.setdefault((int(x // radius), int(y // radius)), []).append(number)
    bins = {key: numpy.array(value) for key, value in bins.items()}
    covers = []
    for x, y in candidates:
        found = [bins[key] for key in ((int(x // radius) + i, int(y // radius) + j)
                                       for i in (-1, 0, 1) for j in (-1, 0, 1)) if key in bins]
        near = numpy.concatenate(found) if found else numpy.zeros(0, dtype=int)
        covers.append(near[numpy.hypot(points[near, 0] - x, points[near, 1] - y) <= radius])
    reached = numpy.zeros(len(points), dtype=bool)
    for cover in covers:
        reached[cover] = True
    if not reached.all():
        lonely = points[~reached][0]
        spare_plan.fail(f"{int((~reached).sum())} free points are out of reach of every candidate, such as "
                        f"({lonely[0]:.1f}, {lonely[1]:.1f})")

    # smallest covering found, greedy and from hexagonal lattices, as for the release 1.2 spares
    results = [spare_plan.shrink(spare_plan.complete([], covers, len(points)), covers, candidates, len(points), radius)]
    pitch = math.sqrt(3) * radius
    core = args.core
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
            results.append(spare_plan.shrink(spare_plan.complete(seed, covers, len(points)), covers, candidates,
                                             len(points), radius))
    chosen = list(min(results, key=len))
    covering = len(chosen)
    if covering > args.count:
        spare_plan.fail(f"the smallest covering found takes {covering} clusters, more than the {args.count} planned")

    # the rest at the candidates farthest from every centre so far
    while len(chosen) < args.count:
        distance, _ = spare_plan.nearest(candidates, candidates[chosen])
        chosen.append(int(numpy.argmax(distance)))
    sites = candidates[chosen]
    order = numpy.lexsort((sites[:, 0], -sites[:, 1]))
    sites = sites[order]

    distance, _ = spare_plan.nearest(points, sites)
    pairs = numpy.hypot(sites[:, None, 0] - sites[None, :, 0], sites[:, None, 1] - sites[None, :, 1])
    numpy.fill_diagonal(pairs, numpy.inf)
    free_area = len(points) * args.sample ** 2
    hexagon = 3 * math.sqrt(3) / 2 * radius ** 2
    groups = spare_plan.tie_groups(pins)
    lines = [
        f"free rows: {free_area / 1e6:.3f} mm2 outside the SRAM halos of {args.halo:g} um, {len(points)} points on a "
        f"{args.sample:g} um grid",
        f"candidate centres: {len(candidates)} on a {args.step:g} um grid, {args.macro_margin:g} um or more from an SRAM",
        f"covering: {covering} clusters at a radius of {radius:g} um (the limit of {args.limit:g} um less "
        f"{args.allowance:g} um); a hexagonal covering of the free rows would take about {math.ceil(free_area / hexagon)}",
        f"clusters: {len(sites)}, {len(sites) - covering} of them at the points farthest from the covering",
        f"cells a cluster: {len(spare_plan.CONTENT)} and {len(groups)} tie cells",
        f"spare cells: {len(sites) * len(spare_plan.CONTENT)}",
        f"largest distance from a free point to the nearest centre: {distance.max():.1f} um",
        f"smallest distance between two centres: {pairs.min():.1f} um",
    ]
    print("\n".join(f"spares: {line}" for line in lines))
    if distance.max() > radius + args.sample:
        spare_plan.fail(f"a free point lies {distance.max():.1f} um from the nearest centre")
    if pairs.min() < args.spacing:
        spare_plan.fail(f"two centres lie {pairs.min():.1f} um apart, closer than {args.spacing:g} um")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.clusters, "w") as stream:
        stream.write("name\tx\ty\n")
        for number, (x, y) in enumerate(sites):
            stream.write(f"c{number}\t{x:.2f}\t{y:.2f}\n")
    spare_plan.write_cells(args.cells, sites, groups)
    return 0


if __name__ == "__main__":
    sys.exit(main())
