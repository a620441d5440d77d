#!/usr/bin/env python3
"""Picture of a functional ECO: the cells of the result over the region of those that the start design lacks."""
import argparse
import re
import subprocess
import sys

PATTERN = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    cells = {}
    inside = False
    units = 1000
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PATTERN.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        sys.exit(f"FAIL picture: no placed components in {path}")
    return cells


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
    parser.add_argument("--start", required=True, help="DEF of the start design")
    parser.add_argument("--result", required=True, help="DEF of the ECO's result")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = components(args.start)
    result = components(args.result)
    sizes = widths(args.lef)
    added = {name for name in result if name not in start and not result[name][0].startswith("sg13g2_fill")}
    if not added:
        sys.exit("FAIL picture: the result adds no cell")
    xs = [result[name][1] for name in added]
    ys = [result[name][2] for name in added]
    x0, y0, x1, y1 = min(xs) - 20, min(ys) - 20, max(xs) + 30, max(ys) + 30
    width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
    pixels = bytearray(b"\x10\x10\x18" * width * height)

    def paint(name, colour):
        master, x, y = result[name]
        w, h = sizes.get(master, (0.48, 3.78))
        left, right = int((x - x0) * args.scale), int((x + w - x0) * args.scale)
        top, bottom = int((y1 - y - h) * args.scale), int((y1 - y) * args.scale)
        for row in range(max(top, 0), min(bottom, height)):
            edge = row in (top, bottom - 1)
            for column in range(max(left, 0), min(right, width)):
                shade = colour if not (edge or column in (left, right - 1)) else bytes(c // 2 for c in colour)
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = shade

    for name, (master, x, y) in result.items():
        if x0 <= x <= x1 and y0 <= y <= y1 and name not in added:
            paint(name, b"\x40\x48\x70" if not master.startswith("sg13g2_fill") else b"\x20\x20\x30")
    for name in added:
        paint(name, b"\xf0\xa0\x20")
    with open(args.output + ".ppm", "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", args.output + ".ppm", args.output], check=True)
    print(f"picture: {len(added)} added cells in {x0:.0f} {y0:.0f} {x1:.0f} {y1:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
