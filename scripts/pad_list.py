#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SIDES = ("south", "north", "east", "west")
TOLERANCE = 0.002

# direction and drive by pad cell
CELLS = {
    "sg13g2_IOPadIn": ("input", ""),
    "sg13g2_IOPadOut4mA": ("output", "4 mA"),
    "sg13g2_IOPadOut16mA": ("output", "16 mA"),
    "sg13g2_IOPadOut30mA": ("output", "30 mA"),
    "sg13g2_IOPadTriOut4mA": ("three-state output", "4 mA"),
    "sg13g2_IOPadTriOut16mA": ("three-state output", "16 mA"),
    "sg13g2_IOPadTriOut30mA": ("three-state output", "30 mA"),
    "sg13g2_IOPadVdd": ("core supply", ""),
    "sg13g2_IOPadVss": ("core ground", ""),
    "sg13g2_IOPadIOVdd": ("I/O supply", ""),
    "sg13g2_IOPadIOVss": ("I/O ground", ""),
}
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
            "sg13g2_IOPadIOVss": "IOVSS"}


def fail(message):
    print(f"FAIL pad list: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# outline of a placed cell, whose DEF location is the lower left corner of the turned outline
def placed_box(x, y, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    return (x, y, x + width, y + height)


# a pin shape, given around its origin, turned and moved to its place
def pin_box(rect, x, y, orient):
    x0, y0, x1, y1 = rect
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u),
            "E": lambda u, v: (v, -u), "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
            "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[orient]
    a, b = turn(x0, y0), turn(x1, y1)
    return (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))


class Design:
    def __init__(self, path):
        self.die = None
        self.components = {}
        self.ports = {}
        self.pad_nets = {}
        section = None
        statement = ""
        collecting = False
        scale = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in re.findall(r"-?\d+", line)]
                    if len(values) != 4 or scale is None:
                        fail(f"cannot read the die area on line {number} of {path}")
                    self.die = tuple(value / scale for value in values)
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
                    section, statement = words[0], ""
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None

                # a net's connections end where its first option or its end starts
                elif section in ("SPECIALNETS", "NETS"):
                    if words[0] == "-":
                        statement, collecting = line, True
                    elif collecting:
                        statement += line
                    if collecting and ("+" in words or ";" in words):
                        self.net(statement)
                        collecting = False
                elif section:
                    statement = line if words[0] == "-" else statement + line
                    if ";" in words:
                        try:
                            getattr(self, "read_" + section.lower())(statement, scale)
                        except (AttributeError, ValueError, KeyError, TypeError):
                            fail(f"cannot read the {section} entry ending on line {number} of {path}")
                        statement = ""
        if self.die is None or not self.components:
            fail(f"{path} has no die area or no components")

    def read_components(self, text, scale):
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if found:
            name, master, x, y, orient = found.groups()
            self.components[name] = (master, int(x) / scale, int(y) / scale, orient)

    def read_pins(self, text, scale):
        name = re.match(r"\s*- (\S+)", text).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        use = re.search(r"\+ USE (\S+)", text)
        shapes = []
        for port in re.split(r"\+ PORT", text)[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                rect = tuple(int(value) / scale for value in layer.groups()[1:])
                shapes.append((layer.group(1), pin_box(rect, int(place.group(1)) / scale,
                                                       int(place.group(2)) / scale, place.group(3))))
        self.ports[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)

    # The net between a pad cell's pad pin and its port stands among the special nets when the port is special.
    def net(self, text):
        found = re.match(r"\s*- (\S+)", text)
        if not found:
            return
        pins = re.findall(r"\( (\S+) (\S+) \)", text)
        port = [pin for instance, pin in pins if instance == "PIN"]
        for instance, pin in pins:
            if pin == "pad" and instance != "PIN" and port:
                self.pad_nets[instance] = port[0]


# the pad table of the specification, as names by side and position
def specified_order(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines[:-1]) if line.strip() == "Pads" and set(lines[i + 1]) == {"-"})
    except StopIteration:
        fail(f"{path} has no section 'Pads'")
    rows = []
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and rows:
            break
        row = re.match(r"^\s+\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
    if not rows or [cell.lower() for cell in rows[0]] != ["position", *SIDES]:
        fail(f"cannot read the pad table under 'Pads' in {path}")
    order = defaultdict(dict)
    for row in rows[1:]:
        if len(row) != 5 or not row[0].isdigit():
            fail(f"cannot read the pad table row '{' '.join(row)}' in {path}")
        for side, name in zip(SIDES, row[1:]):
            order[side][int(row[0])] = name.strip("`").lower()
    return order


def seal_ring(path, die):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read the seal ring {path}: {error}")
    top = layout.top_cell()
    outer, inner = None, None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index)).merged()
        holes = region.holes()
        if region.is_empty() or holes.is_empty():
            continue
        box, hole = region.bbox().to_dtype(layout.dbu), holes.bbox().to_dtype(layout.dbu)
        outer = box.left - die[0] if outer is None else min(outer, box.left - die[0])
        inner = hole.left - die[0] if inner is None else max(inner, hole.left - die[0])
    if outer is None:
        fail(f"{path} holds no ring")
    return outer, inner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--seal-ring", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    design = Design(arguments.design)
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]

    # pads and the side each one faces
    pads = []
    corners = []
    for name, (master, x, y, orient) in design.components.items():
        if master == "sg13g2_Corner":
            corners.append(placed_box(x, y, orient, sizes[master]))
        if not master.startswith("sg13g2_IOPad"):
            continue
        if master not in CELLS:
            fail(f"{name} is a {master}, which the pad list does not know")
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        box = placed_box(x, y, orient, sizes[master])
        distance = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0],
                    "east": die[2] - box[2]}
        side = min(distance, key=distance.get)
        depth = box[3] - box[1] if side in ("south", "north") else box[2] - box[0]
        if abs(depth - max(sizes[master])) > TOLERANCE:
            fail(f"{name} is turned off its side ({side}, {orient})")
        pads.append({"instance": name, "cell": master, "side": side, "box": box, "offset": distance[side]})
    if not pads:
        fail(f"{arguments.design} has no pad cells")

    offset = Counter(round(pad["offset"], 3) for pad in pads).most_common(1)[0][0]
    for pad in pads:
        if abs(pad["offset"] - offset) > TOLERANCE:
            fail(f"{pad['instance']} is off its side: {pad['offset']:.3f} um from the {pad['side']} edge, "
                 f"the ring is at {offset:.3f} um")
        for corner in corners:
            box = pad["box"]
            if box[0] < corner[2] - TOLERANCE and corner[0] < box[2] - TOLERANCE and \
                    box[1] < corner[3] - TOLERANCE and corner[1] < box[3] - TOLERANCE:
                fail(f"{pad['instance']} overlaps a corner cell")

    # positions, west to east on the south and north sides, south to north on the east and west sides
    specified = specified_order(arguments.spec)
    rows = []
    for side in SIDES:
        along = 0 if side in ("south", "north") else 1
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["box"][along])
        if len(row) != len(specified[side]):
            fail(f"the {side} side holds {len(row)} pads, the specification {len(specified[side])}, "
                 f"so a position is empty")
        centres = [(pad["box"][along] + pad["box"][along + 2]) / 2 for pad in row]
        steps = [second - first for first, second in zip(centres, centres[1:])]
        pitch = min(steps)
        for number, step in enumerate(steps, 1):
            if abs(step - pitch) > TOLERANCE:
                fail(f"the {side} side has {step:.3f} um between positions {number} and {number + 1} against a "
                     f"pitch of {pitch:.3f} um, so a position is empty")
        for number, pad in enumerate(row, 1):
            signal = SUPPLIES.get(pad["cell"]) or design.pad_nets.get(pad["instance"])
            if signal is None:
                fail(f"{pad['instance']} ({side} {number}) has no port on its pad pin")
            if signal.lower() != specified[side][number]:
                fail(f"{side} position {number} holds {signal}, the specification {specified[side][number]}")
            bond = design.components.get("IO_BOND_" + pad["instance"])
            if bond is None or bond[0] not in sizes:
                fail(f"{pad['instance']} has no bond pad")
            bond_box = placed_box(bond[1], bond[2], bond[3], sizes[bond[0]])
            layers = ""
            if pad["cell"] not in SUPPLIES:
                direction, _, shapes = design.ports.get(signal, ("", "", []))
                if not shapes:
                    fail(f"port {signal} has no pin shape")
                for layer, box in shapes:
                    if not (bond_box[0] - TOLERANCE <= box[0] and box[2] <= bond_box[2] + TOLERANCE and
                            bond_box[1] - TOLERANCE <= box[1] and box[3] <= bond_box[3] + TOLERANCE):
                        fail(f"port {signal} has a {layer} shape off its bond pad")
                expected = "INPUT" if CELLS[pad["cell"]][0] == "input" else "OUTPUT"
                if direction != expected:
                    fail(f"port {signal} is {direction or 'without direction'} on a {pad['cell']}")
                layers = " ".join(sorted({layer for layer, _ in shapes}))
            rows.append({"side": side, "position": number, "signal": signal, "cell": pad["cell"],
                         "direction": CELLS[pad["cell"]][0], "drive": CELLS[pad["cell"]][1],
                         "bond_x_um": f"{(bond_box[0] + bond_box[2]) / 2 - die[0]:.3f}",
                         "bond_y_um": f"{(bond_box[1] + bond_box[3]) / 2 - die[1]:.3f}",
                         "bond_size_um": f"{bond_box[2] - bond_box[0]:g} x {bond_box[3] - bond_box[1]:g}",
                         "port_layer": layers, "pitch": pitch, "instance": pad["instance"],
                         "pad_box_um": " ".join(f"{value - die[index % 2]:.3f}"
                                                for index, value in enumerate(pad["box"]))})

    outer, inner = seal_ring(arguments.seal_ring, die)

    fields = ["side", "position", "signal", "cell", "direction", "drive", "bond_x_um", "bond_y_um", "bond_size_um",
              "port_layer", "instance", "pad_box_um"]
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    pitches = {side: next(row["pitch"] for row in rows if row["side"] == side) for side in SIDES}
    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            stream.write(".. csv-table::\n   :header: side, position, signal, pad cell, direction, drive, x (um), y (um)\n\n")
            for row in rows:
                signal = row["signal"] if row["cell"] in SUPPLIES else f"``{row['signal']}``"
                cells = [row["side"], str(row["position"]), signal, row["cell"], row["direction"], row["drive"],
                         row["bond_x_um"], row["bond_y_um"]]
                stream.write("   " + ", ".join(f'"{cell}"' if "," in cell else cell for cell in cells) + "\n")

    signals = [row for row in rows if row["cell"] not in SUPPLIES]
    print(f"die {width:g} x {height:g} um, seal ring {outer:g} to {inner:g} um in from the die edge, "
          f"pad ring {offset:g} um in")
    print("pitch " + ", ".join(f"{side} {pitches[side]:.3f} um" for side in SIDES))
    print(f"{len(signals)} signal ports, on " + ", ".join(sorted({row['port_layer'] for row in signals})) +
          ", each inside its bond pad")
    print(f"PASS pad list: {len(rows)} positions as the specification orders them, written to {arguments.csv}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(f"{error.strerror}: {error.filename}")
