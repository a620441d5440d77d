#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    design = None
    units = None
    die = None
    masters = collections.Counter()
    pins = collections.Counter()
    section = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(word) for word in re.findall(r"-?\d+", line))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
            elif section == "PINS" and words[:2] == ["+", "LAYER"]:
                pins[pin] += 1
    if not (design and units and die and masters and pins):
        fail(f"def: no design name, units, die area, components or pins in {path}")
    return design, units, die, masters, pins


def main():
    parser = argparse.ArgumentParser(description="chip GDS against its DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    design, units, die, masters, pins = read_def(args.def_file)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: top cells {' '.join(tops)}")
    if tops != [design]:
        fail(f"gds: top cells {tops}, the DEF's design is {design}")
    top = layout.top_cell()

    # die box, in microns on both sides
    box = top.dbbox()
    die_box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    print(f"gds: box {box}, die {die_box}")
    if box != die_box:
        fail(f"gds: box {box} is not the die {die_box}")

    # instances of each of the DEF's masters
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    missing = {name: (count, placed[name]) for name, count in masters.items() if placed[name] != count}
    print(f"gds: {sum(placed[name] for name in masters)} instances of {len(masters)} masters, "
          f"the DEF has {sum(masters.values())}")
    if missing:
        fail("gds: instances differ from the DEF (DEF, GDS): "
             + ", ".join(f"{name} {counts}" for name, counts in sorted(missing.items())[:10]))

    # a label for every pin shape
    labels = collections.Counter()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels[shape.text_string] += 1
    wrong = {name: (count, labels[name]) for name, count in pins.items() if labels[name] != count}
    print(f"gds: {sum(labels[name] for name in pins)} pin labels for {len(pins)} pins, "
          f"the DEF has {sum(pins.values())} pin shapes")
    if wrong:
        fail("gds: pin labels differ from the DEF (DEF, GDS): "
             + ", ".join(f"{name} {counts}" for name, counts in sorted(wrong.items())[:10]))
    print(f"PASS {args.gds}")


if __name__ == "__main__":
    main()
