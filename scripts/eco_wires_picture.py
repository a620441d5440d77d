#!/usr/bin/env python3
"""Picture of a metal-only ECO: the spares it uses and the wires of the nets it changed, over the cells around."""
import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER_COLOURS = {"Metal1": (0x60, 0x90, 0xff), "Metal2": (0xff, 0x50, 0x50), "Metal3": (0x40, 0xe0, 0x40),
                 "Metal4": (0xff, 0xe0, 0x30), "Metal5": (0xe0, 0x60, 0xff)}


def plain(name):
    return name.replace("\\", "")


def read_def(path, wanted):
    cells = {}
    wires = {}
    units = None
    section = None
    current = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[plain(name)] = (master, int(x), int(y))
            elif section == "nets":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)", statement)
                if match and plain(match.group(1)) in wanted:
                    wires[plain(match.group(1))] = segments(statement)
                statement = ""
    if units is None or not cells:
        sys.exit(f"FAIL picture: no units or components in {path}")
    return units, cells, wires


# straight pieces of a net's routing, by layer
def segments(statement):
    pieces = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
            elif tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = tokens.index(")", index) + 1
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            pieces.append((layer, first, second))
    return pieces


def widths(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the ECO's connections, whose cells and nets are shown")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pixels", type=int, default=1600, help="width or height of the picture, the larger")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = set()
    spares = set()
    for line in open(args.plan):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            nets.add(fields[1])
        elif fields[0] == "connect":
            nets.update(net for net in fields[3:5] if net != "-" and not re.fullmatch(r"spare_c\d+_low_\d+", net))
            if fields[1].startswith("spare_"):
                spares.add(fields[1])
    if not nets or not spares:
        sys.exit(f"FAIL picture: {args.plan} names no nets or spares")
    units, cells, wires = read_def(args.def_file, nets)
    missing = sorted(nets - set(wires))
    if missing:
        sys.exit(f"FAIL picture: no routing for {', '.join(missing[:5])} in {args.def_file}")
    sizes = widths(args.lef)

    xs = [p[0] for pieces in wires.values() for _, a, b in pieces for p in (a, b)]
    ys = [p[1] for pieces in wires.values() for _, a, b in pieces for p in (a, b)]
    xs += [cells[name][1] for name in spares]
    ys += [cells[name][2] for name in spares]
    margin = 15 * units
    x0, y0, x1, y1 = min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin
    scale = args.pixels / max(x1 - x0, y1 - y0)
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray(b"\x10\x10\x18" * width * height)

    def dot(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def box(x, y, w, h, colour):
        left, right = int((x - x0) * scale), int((x + w - x0) * scale)
        top, bottom = int((y1 - y - h) * scale), int((y1 - y) * scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                dot(column, row, colour)

    for name, (master, x, y) in cells.items():
        if x0 <= x <= x1 and y0 <= y <= y1 and name not in spares:
            w, h = sizes.get(master, (0.48, 3.78))
            box(x, y, w * units, h * units, (0x20, 0x20, 0x30) if master.startswith("sg13g2_fill") else (0x38, 0x40, 0x60))
    for name in spares:
        master, x, y = cells[name]
        w, h = sizes.get(master, (0.48, 3.78))
        box(x - 2 * units, y - 2 * units, w * units + 4 * units, h * units + 4 * units, (0xf0, 0xa0, 0x20))
    for pieces in wires.values():
        for layer, (ax, ay), (bx, by) in pieces:
            colour = LAYER_COLOURS.get(layer, (0xff, 0xff, 0xff))
            steps = int(max(abs(bx - ax), abs(by - ay)) * scale) + 1
            for step in range(steps + 1):
                x = ax + (bx - ax) * step / steps
                y = ay + (by - ay) * step / steps
                column, row = int((x - x0) * scale), int((y1 - y) * scale)
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        dot(column + dx, row + dy, colour)
    with open(args.output + ".ppm", "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", args.output + ".ppm", args.output], check=True)
    print(f"picture: {len(spares)} spares and {len(wires)} nets in {x0 / units:.0f} {y0 / units:.0f} "
          f"{x1 / units:.0f} {y1 / units:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
