#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

import numpy

from handoff_timing import same_layout

PIXEL_UM = 5.0

# 3 x 5 glyphs for the picture's labels, one row of three bits each
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
}


def fail(message):
    print(f"FAIL IR reports: {message}")
    sys.exit(1)


def colour(share):
    stops = [(0.0, (20, 20, 120)), (0.35, (0, 160, 200)), (0.65, (240, 220, 0)), (1.0, (220, 0, 0))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def text(image, x, y, label, scale=3):
    for character in label:
        glyph = GLYPHS[character]
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = 255
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_voltages(path):
    points = []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the voltage columns")
        for number, fields in enumerate(reader, 2):
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except (IndexError, ValueError):
                fail(f"cannot read line {number} of {path}")
    if not points:
        fail(f"{path} holds no voltage")
    return numpy.array(points)


# current through each bond pad, summed over the solver's segments that cross its edge
def pad_currents(path, boxes):
    totals = {name: 0.0 for name in boxes}
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for number, fields in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, current = (float(fields[index]) for index in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                fail(f"cannot read line {number} of {path}")
            for name, box in boxes.items():
                first = box[0] < x0 < box[2] and box[1] < y0 < box[3]
                second = box[0] < x1 < box[2] and box[1] < y1 < box[3]
                if first != second:
                    totals[name] += abs(current)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--pads", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.signoff, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except ValueError as error:
        fail(f"cannot read {report_path}: {error}")
    layout = same_layout(report, arguments.design)
    checks = report.get("checks", {})
    ir, power = checks.get("ir", {}), checks.get("power", {})
    if ir.get("status") not in ("pass", "fail") or power.get("status") not in ("pass", "fail"):
        fail(f"the sign-off run has no verdict of its ir and power checks "
             f"({ir.get('status', 'not run')}, {power.get('status', 'not run')})")
    workload = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    drops = {item["name"].split("/", 1)[1]: item for item in ir["items"] if item["name"].startswith("drop/")}
    if workload is None or not drops:
        fail("the sign-off report gives no workload power or no drop per rail")

    with open(arguments.pads) as stream:
        pads = list(csv.DictReader(stream))
    if not pads:
        fail(f"{arguments.pads} lists no pad")

    os.makedirs(arguments.out, exist_ok=True)
    lines = [f"static IR drop from {arguments.signoff}, ir check {ir['status']}, layout {layout}",
             f"workload: {workload}", ""]
    maps = {}
    for net, item in sorted(drops.items()):
        log = os.path.join(arguments.signoff, "ir", f"{net}.log")
        try:
            with open(log) as stream:
                content = stream.read()
        except OSError:
            fail(f"no solver log {log}")
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", content, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", content, re.M)
        average = re.search(r"^Average IR drop\s*:\s*(\S+) V", content, re.M)
        if not (supply and worst and average):
            fail(f"{log} has no IR report")
        voltages = read_voltages(os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv"))
        supply_volts = float(supply.group(1))
        drop = numpy.abs(supply_volts - voltages[:, 2]) * 1000.0
        maps[net] = (voltages[:, 0], voltages[:, 1], drop)
        lines.append(f"{net}: {item['status']} {item['text']}, average {float(average.group(1)) * 1000:.2f} mV, "
                     f"worst cell pin {drop.max():.2f} mV")

        boxes = {}
        for pad in pads:
            if pad["signal"] != net:
                continue
            x, y = float(pad["bond_x_um"]), float(pad["bond_y_um"])
            width, height = (float(value) for value in pad["bond_size_um"].split(" x "))
            boxes[f"{pad['side']} {pad['position']}"] = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        if not boxes:
            fail(f"{arguments.pads} has no pad of {net}")
        currents = pad_currents(os.path.join(arguments.signoff, "ir", f"{net}.current.csv"), boxes)
        lines.append(f"  current through each {net} bond pad (mA), {sum(currents.values()) * 1000:.2f} mA in all")
        for name, current in currents.items():
            if current == 0.0:
                fail(f"no current crosses the {net} bond pad at {name}")
            lines.append(f"    {name:10} {current * 1000:7.2f}")
    lines += [""] + [f"note: {note}" for note in ir.get("notes", [])]

    # one panel a rail on a common scale, with the die outline and a colour bar
    top = max(drop.max() for _, _, drop in maps.values())
    side = max(max(xs.max(), ys.max()) for xs, ys, _ in maps.values())
    size = int(side / PIXEL_UM) + 2
    margin, bar = 30, 40
    image = numpy.full((size + 2 * margin, len(maps) * (size + margin) + margin + bar + 130, 3), 40, numpy.uint8)
    for index, (net, (xs, ys, drop)) in enumerate(sorted(maps.items())):
        left = margin + index * (size + margin)
        panel = numpy.full((size, size), -1.0)
        columns = numpy.clip((xs / PIXEL_UM).astype(int), 0, size - 1)
        rows = numpy.clip(size - 1 - (ys / PIXEL_UM).astype(int), 0, size - 1)
        numpy.maximum.at(panel, (rows, columns), drop)
        area = image[margin:margin + size, left:left + size]
        area[:] = 70
        for row, column in zip(*numpy.nonzero(panel >= 0)):
            area[row, column] = colour(panel[row, column] / top)
        area[0, :] = area[-1, :] = area[:, 0] = area[:, -1] = 200
        text(image, left, 8, net)
    left = margin + len(maps) * (size + margin)
    for row in range(size):
        image[margin + row, left:left + bar] = colour(1.0 - row / (size - 1))
    text(image, left + bar + 8, margin, f"{top:.2f} mV")
    text(image, left + bar + 8, margin + size - 15, "0 mV")
    picture = os.path.join(arguments.out, "drop_map.png")
    write_png(picture, image)
    lines.append(f"picture: drop_map.png, {PIXEL_UM:g} um a pixel, the worst cell pin drop in each, 0 to {top:.2f} mV")

    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS IR reports: {len(maps)} rails with their drop map, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(f"{error.strerror}: {error.filename}")
