"""The kit's two KLayout rule decks on an assembled chip GDS, the kit's cells included.

Sign-off's drc takes the kit's pads, bond pads and memories as black boxes, with only spacing and shorts to their
metal checked, and at a release of over 10,000 cells it leaves the kit's extra rules out. So a via array laid over a
pad's own vias, or a fill shape under the fill rules' width, passes it. This check runs the kit's main deck
(ihp-sg13g2.drc) and its extra rules (sg13g2_maximal.drc) in deep mode on the whole GDS and fails on any marker but
these two kinds, which it counts and lists:

- a marker that a kit cell (a standard cell, pad, bond pad or memory) also shows when checked alone: every kit cell
  that the chip places stands once in a gallery, 100 um from the next, and the same decks run on it; a marker
  inside a kit cell with the same rule and shape there is the cell's own, which sign-off takes as right. In deep
  mode a marker between a shape of the chip's own and one of a kit cell can be reported inside the kit cell too,
  and that one fails the check;
- a marker of a recommended rule, whose name ends in R (Pad.fR_M1, say), which the kit's rule tables keep apart
  from its design rules.

By default the decks run on the back end: the main deck with its front-end, grid and angle tables switched off, and
the extra rules on a copy of the GDS that holds only the metal, via, pin, fill, passivation, pad opening and seal
ring layers, so that their front-end rules, the latch-up rules among them, find no shapes. The chip's own front-end
shapes are the standard cells, which sign-off's deck checks, and the Activ and GatPoly fill, laid 1.5 um from every
cell. The grid and angle rules judge each shape alone: sign-off's deck runs them on the chip's own shapes, and
inside a kit cell they are the cell's own. --feol runs both decks on every layer and every table, which did not
finish in 50 minutes on a die of 2,500 um. A deck that does not finish within the time-out, exits other than 0,
leaves no report or reports an item that cannot be read fails the check.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True, help="folder for the decks' inputs, reports and logs, emptied first")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=5400, help="seconds for each deck")
parser.add_argument("--decks", nargs="+", default=["main", "extra"], choices=["main", "extra"])
parser.add_argument("--feol", action="store_true", help="the front-end rules too")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="um: check only this area, cut out of the GDS with its hierarchy (markers within a few um of"
                         " the cut are false); the whole GDS when left out")
arguments = parser.parse_args()

deck_root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = {"main": os.path.join(deck_root, "ihp-sg13g2.drc"),
         "extra": os.path.join(deck_root, "rule_decks/sg13g2_maximal.drc")}
# back-end layers of the kit's layer table: Metal1 to Metal5 (8, 10, 30, 50, 67), Via1 to Via4 (19, 29, 49, 66),
# TopVia1, TopMetal1, TopVia2, TopMetal2 (125, 126, 133, 134), Passiv (9), EdgeSeal (39) and the pad opening (41)
BACK_END_LAYERS = {8, 10, 30, 50, 67, 19, 29, 49, 66, 125, 126, 133, 134, 9, 39, 41}
KIT_CELL = re.compile(r"^(sg13g2_|RM_IHPSG13_|bondpad_)")
RECOMMENDED = re.compile(r"R(_\w+)?$")


def fail(message):
    print(f"FAIL kit rules: {message}")
    sys.exit(1)


if not os.path.isfile(arguments.gds):
    fail(f"no {arguments.gds}")
arguments.work = os.path.abspath(arguments.work)
os.makedirs(arguments.work, exist_ok=True)
for name in os.listdir(arguments.work):
    os.remove(os.path.join(arguments.work, name))

lines = []
top = arguments.top
layout = db.Layout()
layout.read(os.path.abspath(arguments.gds))
if layout.cell(top) is None:
    fail(f"{arguments.gds} has no cell {top}")
if arguments.window:
    x0, y0, x1, y1 = (round(value / layout.dbu) for value in arguments.window)
    cut = layout.clip(layout.cell(top).cell_index(), db.Box(x0, y0, x1, y1))
    layout.cell(cut).name = f"{top}_window"
    top = layout.cell(cut).name
    lines.append(f"window {arguments.window} um of {arguments.gds}, cell {top}")

# Every kit cell that the chip places, once each and 100 um apart, in a gallery of its own: the markers that a cell
# shows there are its own.
GALLERY = "kit_cells_alone"
gallery = layout.create_cell(GALLERY)
masters = sorted({layout.cell(instance.cell_index).name for instance in layout.cell(top).each_inst()
                  if KIT_CELL.match(layout.cell(instance.cell_index).name)})
x = 0
for name in masters:
    cell = layout.cell(name)
    box = cell.bbox()
    gallery.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x - box.left, -box.bottom))))
    x += box.width() + round(100.0 / layout.dbu)
lines.append(f"{len(masters)} kit cells checked alone as well")


def write(path, cell_name, back_end):
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.select_cell(layout.cell(cell_name).cell_index())
    if back_end:
        options.deselect_all_layers()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in BACK_END_LAYERS:
                options.add_layer(index, layout.get_info(index))
    layout.write(path, options)


sources = {}
for name in (top, GALLERY):
    for deck in arguments.decks:
        back_end = deck == "extra" and not arguments.feol
        stem = "chip" if name == top else "gallery"
        path = os.path.join(arguments.work, f"{stem}_back_end.gds" if back_end else f"{stem}.gds")
        if path not in sources.values():
            write(path, name, back_end)
        sources[name, deck] = path
del layout

# all decks at once, each with its own threads
runs = {}
for (name, deck), source in sources.items():
    script = DECKS[deck]
    if not os.path.isfile(script):
        fail(f"the kit's deck {script} is missing")
    tag = f"{'chip' if name == top else 'gallery'}_{deck}"
    report = os.path.join(arguments.work, f"{tag}.lyrdb")
    settings = [("input", source), ("topcell", name), ("report", report),
                ("log", os.path.join(arguments.work, f"{tag}.log")), ("run_mode", "deep"),
                ("threads", arguments.threads)]
    if deck == "main" and not arguments.feol:
        settings += [("no_feol", "true"), ("no_offgrid", "true"), ("no_angle", "true")]
    command = ["klayout", "-b", "-r", script]
    for key, value in settings:
        command += ["-rd", f"{key}={value}"]
    out = open(os.path.join(arguments.work, f"{tag}.out"), "w")
    process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
    runs[name, deck] = (process, out, report, script, time.time(), tag)

markers = {}
for (name, deck), (process, out, report, script, start, tag) in runs.items():
    try:
        status = process.wait(timeout=max(1, arguments.timeout - (time.time() - start)))
    except subprocess.TimeoutExpired:
        for other, *_ in runs.values():
            other.kill()
        fail(f"the {tag} run did not finish in {arguments.timeout} s")
    out.close()
    seconds = time.time() - start
    if status != 0:
        fail(f"the {tag} run exited {status}: see {arguments.work}/{tag}.out")
    if not os.path.isfile(report):
        fail(f"the {tag} run wrote no report")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"the {tag} run's report cannot be read: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        fail(f"the {tag} run's report has no items or categories")
    found = []
    for item in items:
        category = item.find("category")
        cell = item.find("cell")
        values = item.find("values")
        if category is None or not category.text or cell is None or not cell.text or values is None:
            fail(f"an item of the {tag} run's report has no rule, cell or shape")
        found.append((category.text.strip("'"), cell.text.strip("'"), " ".join(value.text or "" for value in values)))
    markers[name, deck] = found
    scope = "every layer" if arguments.feol else "back end"
    lines.append(f"{tag}: {os.path.basename(script)} (deep, {scope}), {sum(1 for _ in categories)} rules, "
                 f"{len(found)} markers, ended within {seconds:.0f} s")


def base(cell):
    """a cell's name without the suffix of a variant"""
    return re.split(r"[:$]", cell)[0]


counts = {}
for deck in arguments.decks:
    alone = {(rule, base(cell), shape) for rule, cell, shape in markers[GALLERY, deck]}
    found = collections.Counter()
    for rule, cell, shape in markers[top, deck]:
        kit_own = cell != top and KIT_CELL.match(cell) and (rule, base(cell), shape) in alone
        found[rule, cell, kit_own] += 1
    counts[deck] = found

errors = 0
in_kit_cells = 0
recommended = 0
for deck, found in counts.items():
    for (rule, cell, kit_own), count in sorted(found.items()):
        if kit_own:
            lines.append(f"  kit    {deck:5s} {rule:20s} {count:6d}  in the kit's cell {cell}, as when checked alone")
            in_kit_cells += count
        elif RECOMMENDED.search(rule.split(".")[-1]):
            lines.append(f"  noted  {deck:5s} {rule:20s} {count:6d}  recommended rule, in {cell}")
            recommended += count
        else:
            lines.append(f"  error  {deck:5s} {rule:20s} {count:6d}  in {cell}")
            errors += count
verdict = "PASS" if errors == 0 else "FAIL"
lines.append(f"{verdict} kit rules: {errors} markers of design rules outside the kit's cells, {in_kit_cells} inside "
             f"them and {recommended} of recommended rules, on {arguments.gds}")
with open(arguments.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if errors == 0 else 1)
