#!/usr/bin/env python3
import argparse
import bisect
import json
import math
import sys
from collections import defaultdict

from check_current import read_limits

VOLTS = 3.3
MARGIN = 1.1
TOLERANCE = 1e-3
SUPPLY_PADS = {"IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
CORNER = "sg13g2_Corner"
FIELDS = {"core": 5, "pad": 7, "wire": 7, "cell_pin": 7, "via": 10}


def fail(message):
    print(f"FAIL I/O supply current: {message}")
    sys.exit(1)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def read_power(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        pads, chip = figures["pad_power_mw"], figures["power_mw"]
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    except (KeyError, TypeError) as error:
        fail(f"{path} has no figure {error}")
    if not number(pads) or not number(chip):
        fail(f"{path} gives no number for the pad power or the chip's power")
    if not 0 < pads <= chip:
        fail(f"{path} gives {pads} mW in the pads of {chip} mW in all")
    return pads, chip


# every line is checked, but only the pads and the I/O supply pins are kept
def read_shapes(path):
    cells = []
    wires = defaultdict(list)
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != FIELDS.get(fields[0]):
                    raise ValueError(fields[0])
                values = [float(value) for value in fields[-4:]]
            except ValueError:
                fail(f"cannot read line {line_number} of {path}")
            if fields[0] == "pad":
                cells.append((fields[1], fields[2], tuple(values)))
            elif fields[0] == "wire" and fields[1] in SUPPLY_PADS:
                wires[fields[1]].append((fields[2], tuple(values)))
    return cells, wires


def union(intervals):
    total, reach = 0.0, -math.inf
    for low, high in sorted(intervals):
        if high > reach:
            total += high - max(low, reach)
            reach = high
    return total


class Side:
    def __init__(self, name, axis, along, band, outer, offset, forward):
        self.name, self.axis, self.along, self.band = name, axis, along, band
        self.outer, self.offset, self.forward = outer, offset, forward
        self.cells = []

    def span(self, box):
        return box[self.axis], box[self.axis + 2]

    def across(self, box):
        return box[1 - self.axis], box[3 - self.axis]

    def holds(self, box):
        low, high = self.span(box)
        bottom, top = self.across(box)
        return low >= self.along[0] - TOLERANCE and high <= self.along[1] + TOLERANCE and \
            bottom >= self.band[0] - TOLERANCE and top <= self.band[1] + TOLERANCE

    # distance along the ring, counter-clockwise from the south-west corner
    def loop(self, position):
        return self.offset + (position - self.along[0] if self.forward else self.along[1] - position)

    def point(self, position):
        middle = (self.band[0] + self.band[1]) / 2
        return (position, middle) if self.axis == 0 else (middle, position)

    def cell_at(self, position):
        starts = [self.span(box)[0] for _, _, box in self.cells]
        return self.cells[max(bisect.bisect_right(starts, position) - 1, 0)]


def ring_sides(cells):
    corners = [box for _, master, box in cells if master == CORNER]
    if len(corners) != 4:
        fail(f"{len(corners)} corner cells in the layout, not 4")
    x_out = (min(box[0] for box in corners), max(box[2] for box in corners))
    y_out = (min(box[1] for box in corners), max(box[3] for box in corners))
    x_in = (min(box[2] for box in corners), max(box[0] for box in corners))
    y_in = (min(box[3] for box in corners), max(box[1] for box in corners))
    if x_in[0] >= x_in[1] or y_in[0] >= y_in[1]:
        fail("the corner cells do not frame a ring")
    width, height = x_in[1] - x_in[0], y_in[1] - y_in[0]
    sides = [
        Side("south", 0, x_in, (y_out[0], y_in[0]), y_out[0], 0, True),
        Side("east", 1, y_in, (x_in[1], x_out[1]), x_out[1], width, True),
        Side("north", 0, x_in, (y_in[1], y_out[1]), y_out[1], width + height, False),
        Side("west", 1, y_in, (x_out[0], x_in[0]), x_out[0], 2 * width + height, False),
    ]

    # the cells of a side must abut from corner to corner, or the ring is open
    for side in sides:
        side.cells = sorted((cell for cell in cells if cell[1] != CORNER and side.holds(cell[2])),
                            key=lambda cell: side.span(cell[2])[0])
        reach = side.along[0]
        for name, _, box in side.cells:
            low, high = side.span(box)
            if abs(low - reach) > TOLERANCE:
                fail(f"the pad ring has a gap of {low - reach:.3f} um on the {side.name} side before {name}")
            reach = high
        if abs(side.along[1] - reach) > TOLERANCE:
            fail(f"the pad ring has a gap of {side.along[1] - reach:.3f} um at the {side.name} end")

    placed = {cell[0] for side in sides for cell in side.cells}
    for name, master, _ in cells:
        if master in SUPPLY_PADS.values() and name not in placed:
            fail(f"{name} is not in the pad ring")
    return sides


def limit_of(limits, layer):
    if layer not in limits:
        fail(f"{layer} has no DCCURRENTDENSITY in the technology LEF")
    return limits[layer]


# each layer is judged as if it carried the whole current alone
def weakest(limits, widths):
    return min((limit_of(limits, layer) * union(spans), layer, union(spans)) for layer, spans in widths.items())


def judge_net(net, sides, shapes, limits):
    pads, cuts = [], []
    for side in sides:
        supplies = [cell for cell in side.cells if cell[1] == SUPPLY_PADS[net]]
        ring, pins = [], []
        for layer, box in shapes:
            low, high = side.span(box)
            bottom, top = side.across(box)
            if bottom < side.band[0] - TOLERANCE or top > side.band[1] + TOLERANCE:
                continue
            low, high = max(low, side.along[0]), min(high, side.along[1])
            if high - low < TOLERANCE:
                continue
            # a shape on the outer edge is the pin that joins the bond pad
            if abs(bottom - side.outer) < TOLERANCE or abs(top - side.outer) < TOLERANCE:
                pins.append((layer, low, high))
            else:
                ring.append((layer, low, high, bottom, top))

        for name, master, box in supplies:
            low, high = side.span(box)
            widths = defaultdict(list)
            for layer, start, end in pins:
                if start >= low - TOLERANCE and end <= high + TOLERANCE:
                    widths[layer].append((start, end))
            if not widths:
                fail(f"{net} pad {name} has no pin on its outer edge")
            limit, layer, width = weakest(limits, widths)
            middle = (low + high) / 2
            x, y = (middle, side.outer) if side.axis == 0 else (side.outer, middle)
            pads.append((side.loop(middle), name, (x, y), layer, width, limit))
        for layer, start, end in pins:
            if not any(side.span(box)[0] - TOLERANCE <= start and end <= side.span(box)[1] + TOLERANCE
                       for _, _, box in supplies):
                x, y = side.point(start)
                fail(f"{net} shape on {layer} at ({x:.2f}, {y:.2f}) joins the outer edge outside a {net} pad")

        # cut the ring across at every change of shape, cell or supply pad
        edges = {side.along[0], side.along[1]}
        for _, _, box in side.cells:
            edges.update(side.span(box))
        for _, _, box in supplies:
            edges.add(sum(side.span(box)) / 2)
        for _, low, high, _, _ in ring:
            edges.update((low, high))
        edges = sorted(edges)
        for low, high in zip(edges, edges[1:]):
            if high - low < TOLERANCE:
                continue
            middle = (low + high) / 2
            widths = defaultdict(list)
            for layer, start, end, bottom, top in ring:
                if start <= middle <= end:
                    widths[layer].append((bottom, top))
            name = side.cell_at(middle)[0]
            x, y = side.point(middle)
            if not widths:
                fail(f"the {net} ring is open at ({x:.2f}, {y:.2f}) in {name}")
            limit, layer, width = weakest(limits, widths)
            cuts.append((side.loop(middle), name, (x, y), layer, width, limit, side.name, low, high))
    return sorted(pads), sorted(cuts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    pad_mw, chip_mw = read_power(arguments.figures)
    limits = read_limits(arguments.lef)
    cells, wires = read_shapes(arguments.shapes)
    sides = ring_sides(cells)
    milliamps = pad_mw * MARGIN / VOLTS

    print(f"pad power {pad_mw:.3f} mW of {chip_mw:.3f} mW in the sign-off figures, "
          f"{milliamps:.3f} mA on IOVDD and IOVSS")
    print(f"assumed: all pad power is drawn from IOVDD at {VOLTS} V, plus {100 * (MARGIN - 1):.0f}% for the 3.6 V end "
          "of the supply, and returns through IOVSS")
    print("assumed: this whole current passes through every supply pad and every cross-section of the ring")
    print("assumed: each layer of a pad pin or of the ring may carry the whole current alone")
    print("not judged: the inside of the corner cells and the joins between layers, which the I/O LEF does not show")

    # each entry: net, part, cell, place, layer, width in um, limit in mA
    pad_rows, ring_rows, cut_rows = [], [], []
    print(f"{'net':6} {'part':5} {'layer':10} {'width':>10} {'limit':>11} {'share':>6}  place")
    for net in SUPPLY_PADS:
        if not wires[net]:
            fail(f"no {net} shapes in {arguments.shapes}")
        pads, cuts = judge_net(net, sides, wires[net], limits)
        if not pads:
            fail(f"no {SUPPLY_PADS[net]} in the pad ring")
        for _, name, (x, y), layer, width, limit in pads:
            pad_rows.append((net, "pad", name, f"{name} pin at ({x:.2f}, {y:.2f})", layer, width, limit))

        # a segment runs from one supply pad to the next, counter-clockwise
        starts = [entry[0] for entry in pads]
        segments = defaultdict(list)
        for cut in cuts:
            segments[(bisect.bisect_right(starts, cut[0] + TOLERANCE) - 1) % len(pads)].append(cut)
            _, name, (x, y), layer, width, limit, side, low, high = cut
            cut_rows.append((net, f"ring {side} {low:.2f} to {high:.2f}", name, f"({x:.2f}, {y:.2f})", layer, width,
                             limit))
        for index in range(len(pads)):
            ends = f"between {pads[index][1]} and {pads[(index + 1) % len(pads)][1]}"
            if not segments[index]:
                fail(f"no {net} ring {ends}")
            _, name, (x, y), layer, width, limit, _, _, _ = min(segments[index], key=lambda cut: (cut[5], cut[0]))
            ring_rows.append((net, "ring", name, f"in {name} at ({x:.2f}, {y:.2f}), {ends}", layer, width, limit))

    for net, part, name, place, layer, width, limit in pad_rows + ring_rows:
        print(f"{net:6} {part:5} {layer:10} {width:7.2f} um {limit:8.2f} mA {100 * milliamps / limit:5.1f}%  "
              f"{place}")

    with open(arguments.report, "w") as stream:
        stream.write("net\tpart\tcell\tplace\tlayer\twidth_um\tcurrent_ma\tlimit_ma\tshare_pct\n")
        for net, part, name, place, layer, width, limit in pad_rows + cut_rows:
            stream.write(f"{net}\t{part}\t{name}\t{place}\t{layer}\t{width:.3f}\t{milliamps:.4f}\t{limit:.4f}\t"
                         f"{100 * milliamps / limit:.2f}\n")

    # the worst pad and ring segment, and how many others share the same figure
    summary = []
    for part, rows in (("at the supply pads", pad_rows), ("in the ring", ring_rows)):
        net, _, _, place, layer, width, limit = min(rows, key=lambda row: row[-1])
        alike = sum(1 for row in rows if row[-1] < limit + TOLERANCE) - 1
        summary.append(f"{100 * milliamps / limit:.1f}% of the DC current limit {part} ({net} {layer} {width:.2f} um "
                       f"wide, {place}{f', and {alike} more alike' if alike else ''})")
    line = f"{milliamps:.3f} mA takes at worst " + " and ".join(summary)
    over = [row for row in pad_rows + cut_rows if milliamps > row[-1]]
    if over:
        print(f"FAIL I/O supply current: {len(over)} of {len(pad_rows + cut_rows)} pad pins and ring cross-sections "
              f"are above their limit; {line}")
        return 1
    print(f"PASS I/O supply current: {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL I/O supply current: {error.strerror}: {error.filename}")
        sys.exit(1)
