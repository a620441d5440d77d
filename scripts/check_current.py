#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

BUCKET = 20.0
TOLERANCE = 1e-3


def fail(message):
    print(f"FAIL supply current: {message}")
    sys.exit(1)


# The technology LEF gives routing layers in mA per um of width and cut layers in mA per cut.
def read_limits(path):
    limits = {}
    with open(path) as stream:
        text = stream.read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
        if density:
            limits[name] = float(density.group(1))
    return limits


def buckets(box):
    for i in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
        for j in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
            yield i, j


def inside(x, y, box):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


class Shapes:
    def __init__(self, path):
        self.core = None
        self.pads = []
        self.wires = defaultdict(list)
        self.cell_pins = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_list = []
        with open(path) as stream:
            for number, fields in enumerate(csv.reader(stream, delimiter="\t"), 1):
                try:
                    self.add(fields)
                except (IndexError, ValueError):
                    fail(f"cannot read line {number} of {path}")
        if self.core is None:
            fail(f"{path} gives no core area")

    def add(self, fields):
        kind = fields[0]
        if len(fields) != {"core": 5, "pad": 7, "wire": 7, "cell_pin": 7, "via": 10}.get(kind):
            raise ValueError(kind)
        if kind == "core":
            self.core = tuple(map(float, fields[1:5]))
        elif kind == "pad":
            self.pads.append((fields[1], tuple(map(float, fields[3:7]))))
        elif kind in ("wire", "cell_pin"):
            net, layer = fields[1], fields[2]
            box = tuple(map(float, fields[3:7]))
            table = self.wires if kind == "wire" else self.cell_pins
            for key in buckets(box):
                table[net, layer, key].append(box)
        elif kind == "via":
            net, cut, bottom, top, cuts = fields[1], fields[2], fields[3], fields[4], int(fields[5])
            box = tuple(map(float, fields[6:10]))
            index = len(self.via_list)
            self.via_list.append((net, cut, bottom, top, cuts, box))
            for key in buckets(box):
                self.vias[net, frozenset((bottom, top)), key].append(index)
        else:
            raise ValueError(kind)

    # Width of the metal between two nodes, across the segment's main direction. A segment of the solver can
    # cross several abutting shapes, so this is the narrowest point of the widest shape that covers it.
    def wire_width(self, net, layer, x0, y0, x1, y1, tables):
        along_x = abs(x1 - x0) >= abs(y1 - y0)
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        boxes = set()
        for key in buckets(span):
            for table in tables:
                for box in table.get((net, layer, key), []):
                    if box[0] <= span[2] + TOLERANCE and span[0] <= box[2] + TOLERANCE and \
                            box[1] <= span[3] + TOLERANCE and span[1] <= box[3] + TOLERANCE:
                        boxes.add(box)
        if math.dist((x0, y0), (x1, y1)) < TOLERANCE:
            cover = [min(box[2] - box[0], box[3] - box[1]) for box in boxes if inside(x0, y0, box)]
            return max(cover) if cover else None

        start, end = (x0, x1) if along_x else (y0, y1)
        low, high = min(start, end), max(start, end)
        edges = {low, high}
        for box in boxes:
            for edge in ((box[0], box[2]) if along_x else (box[1], box[3])):
                if low < edge < high:
                    edges.add(edge)
        edges = sorted(edges)
        narrowest = None
        for left, right in zip(edges, edges[1:]):
            share = ((left + right) / 2 - start) / (end - start)
            x, y = x0 + share * (x1 - x0), y0 + share * (y1 - y0)
            cover = [box[3] - box[1] if along_x else box[2] - box[0] for box in boxes if inside(x, y, box)]
            if not cover:
                return None
            narrowest = max(cover) if narrowest is None else min(narrowest, max(cover))
        return narrowest

    # The via that a segment between layers crosses, nearest its middle. The solver's nodes can lie just off the
    # cuts, on either layer.
    def via_at(self, net, bottom, top, x0, y0, x1, y1):
        span = (min(x0, x1) - TOLERANCE, min(y0, y1) - TOLERANCE, max(x0, x1) + TOLERANCE, max(y0, y1) + TOLERANCE)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        found = {}
        for key in buckets(span):
            for index in self.vias.get((net, frozenset((bottom, top)), key), []):
                box = self.via_list[index][5]
                if box[0] <= span[2] and span[0] <= box[2] and box[1] <= span[3] and span[1] <= box[3]:
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    found[index] = math.dist(centre, middle)
        return min(found, key=found.get) if found else None

    def group(self, x, y):
        if inside(x, y, self.core):
            return "core grid"
        for _, box in self.pads:
            if inside(x, y, box):
                return "pads"
        return "core ring and pad straps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--current", nargs=2, action="append", metavar=("NET", "FILE"), required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    for net, path in arguments.current:
        try:
            open(path).close()
        except OSError as error:
            fail(f"no current file for {net}: {error.strerror} ({path})")
    limits = read_limits(arguments.lef)
    shapes = Shapes(arguments.shapes)

    # each entry: net, group, layer, where, current in mA, limit in mA
    judged = []
    inside_pads = defaultdict(int)
    for net, path in arguments.current:
        via_current = defaultdict(float)
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[6].strip() != "Current":
                fail(f"{path} does not start with the header of a current file")
            for row in reader:
                rows += 1
                if len(row) != 7:
                    fail(f"{path} line {rows + 1} has {len(row)} fields")
                layer0, layer1 = row[0], row[3]
                try:
                    x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                    milliamps = abs(float(row[6])) * 1e3
                except ValueError:
                    fail(f"{path} line {rows + 1} holds no numbers")
                if layer0 == layer1:
                    if layer0 not in limits:
                        fail(f"{layer0} has no DCCURRENTDENSITY in {arguments.lef}")
                    group = "rails" if layer0 == "Metal1" else shapes.group((x0 + x1) / 2, (y0 + y1) / 2)
                    width = shapes.wire_width(net, layer0, x0, y0, x1, y1, [shapes.wires])
                    if width is None:
                        # the solver joins each cell to the rail inside the cell's own pin
                        width = shapes.wire_width(net, layer0, x0, y0, x1, y1, [shapes.wires, shapes.cell_pins])
                        group = "cell pins"
                    if width is None:
                        fail(f"{path} line {rows + 1}: no {net} shape on {layer0} holds ({x0}, {y0}) to ({x1}, {y1})")
                    where = f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
                    judged.append((net, group, layer0, where, milliamps, limits[layer0] * width))
                else:
                    index = shapes.via_at(net, layer0, layer1, x0, y0, x1, y1)
                    if index is None and shapes.group(x0, y0) == "pads":
                        # a pad joins its own pins on several layers inside the cell, where the layout has no cuts
                        inside_pads[net] += 1
                        continue
                    if index is None:
                        fail(f"{path} line {rows + 1}: no {net} via from {layer0} to {layer1} at ({x0}, {y0})")
                    via_current[index] += milliamps
        if rows == 0:
            fail(f"{path} holds no segment")

        # a via that the solver splits into several nodes carries the sum of their currents
        for index, milliamps in via_current.items():
            _, cut, _, _, cuts, box = shapes.via_list[index]
            if cut not in limits:
                fail(f"{cut} has no DCCURRENTDENSITY in {arguments.lef}")
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            where = f"({x:.2f}, {y:.2f}), {cuts} cuts"
            judged.append((net, shapes.group(x, y), cut, where, milliamps, limits[cut] * cuts))

    with open(arguments.report, "w") as stream:
        stream.write("net\tgroup\tlayer\tplace\tcurrent_ma\tlimit_ma\tshare_pct\n")
        for net, group, layer, where, milliamps, limit in sorted(judged, key=lambda entry: -entry[4] / entry[5]):
            stream.write(f"{net}\t{group}\t{layer}\t{where}\t{milliamps:.4f}\t{limit:.4f}\t{100 * milliamps / limit:.1f}\n")

    # worst share of the limit for each net and group; the cells' own pins are the library's and not judged
    worst = {}
    over = defaultdict(int)
    for entry in judged:
        key = (entry[0], entry[1])
        if key not in worst or entry[4] / entry[5] > worst[key][4] / worst[key][5]:
            worst[key] = entry
        if entry[4] > entry[5]:
            over[key] += 1
    print(f"{'net':6} {'group':26} {'layer':10} {'current':>10} {'limit':>10} {'share':>7}  over  place")
    for key in sorted(worst):
        net, group, layer, where, milliamps, limit = worst[key]
        print(f"{net:6} {group:26} {layer:10} {milliamps:7.3f} mA {limit:7.2f} mA {100 * milliamps / limit:6.1f}%"
              f" {over[key]:5}  {where}{'  (not judged)' if group == 'cell pins' else ''}")

    for net, count in sorted(inside_pads.items()):
        print(f"note: {count} joins of {net} between layers inside pad cells have no cuts in the layout and are not judged")

    judged = [entry for entry in judged if entry[1] != "cell pins"]
    if not judged:
        fail("no segment of the grid, the ring or the pads in the current files")
    net, group, layer, where, milliamps, limit = max(judged, key=lambda entry: entry[4] / entry[5])
    line = (f"{100 * milliamps / limit:.1f}% of the DC current limit at worst, {milliamps:.3f} mA on {net} {layer} "
            f"at {where} ({group}), over {len(judged)} segments and vias")
    broken = sum(count for key, count in over.items() if key[1] != "cell pins")
    if broken > 0:
        print(f"FAIL supply current: {broken} segments and vias above their limit; {line}")
        return 1
    print(f"PASS supply current: {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL supply current: {error.strerror}: {error.filename}")
        sys.exit(1)
