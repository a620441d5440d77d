import argparse
import sys
import time
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("merged")
parser.add_argument("seal")
parser.add_argument("output")
parser.add_argument("summary")
parser.add_argument("--metal-aim", type=float, default=50.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--bond-pad-offset", type=float, default=70.0)
parser.add_argument("--stacked-gatpoly", action="store_true",
                    help="GatPoly fill over every Activ fill square as well as outside the bond pads")
arguments = parser.parse_args()

start = time.time()
layout = db.Layout()
layout.read(arguments.merged)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
store = db.DeepShapeStore()
store.threads = arguments.threads
memories = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("RM_IHPSG13_")]


def um(value):
    return int(round(value / dbu))


def drawn_area(layer):
    area = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layer and layout.get_info(index).datatype == 0:
            area += db.Region(top.begin_shapes_rec(index), store).merged().area()
    return area / die.area()


def drawn_outside_memories(layer):
    found = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == layer and layout.get_info(index).datatype != 22:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(memories)
            found += db.Region(shapes)
    return found.merged()


# seal ring, flat in the top cell
seal_layout = db.Layout()
seal_layout.read(arguments.seal)
seal_top = seal_layout.top_cell()
seal_region = db.Region()
for index in seal_layout.layer_indexes():
    info = seal_layout.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.begin_shapes_rec(index))
    if info.datatype == 0:
        seal_region += db.Region(seal_top.begin_shapes_rec(index))

# Fill stays inside the seal ring, clear of its metal, and off the ring's bevelled corners, whose slanted edges would
# put fill corners off the manufacturing grid.
inside = db.Region()
for polygon in (db.Region(die) - seal_region.merged().sized(um(6.0))).each_merged():
    if polygon.bbox() != die:
        inside.insert(polygon.bbox())
if inside.is_empty():
    sys.exit("chip_gds: found no area inside the seal ring")
corner = um(60.0)
for x, y in ((die.left, die.bottom), (die.left, die.top - corner), (die.right - corner, die.bottom),
             (die.right - corner, die.top - corner)):
    inside -= db.Region(db.Box(x, y, x + corner, y + corner).enlarged(um(50.0), um(50.0)))

outlines = db.Region()
memory_outlines = db.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
    if instance.cell_index in memories:
        memory_outlines.insert(instance.bbox())
outlines.merge()


def lay_tiles(region, layer, width, height, pitch_x, pitch_y, offset_y=0.0):
    tile = layout.create_cell(f"FILL_{layer}")
    tile.shapes(layout.layer(layer, 22)).insert(db.Box(0, 0, um(width), um(height)))
    holder = layout.create_cell(f"FILL_HOLDER_{layer}")
    holder.fill_region(region, tile.cell_index(), db.Box(0, 0, um(width), um(height)), db.Vector(um(pitch_x), 0),
                       db.Vector(0, um(pitch_y)), db.Point(0, um(offset_y)), None, db.Vector(0, 0), None)
    laid = db.Region()
    laid.insert(holder.begin_shapes_rec(layout.layer(layer, 22)))
    top.shapes(layout.layer(layer, 22)).insert(laid)
    holder.delete()
    tile.delete()
    return laid


report = []


def note(name, layer, laid):
    drawn = drawn_area(layer)
    added = laid.area() / die.area()
    if added == 0:
        sys.exit(f"chip_gds: no {name} fill was laid")
    report.append(f"{name:10s} {100 * drawn:6.2f} % drawn {100 * added:6.2f} % fill {100 * (drawn + added):6.2f} % in all")
    print(report[-1], f"({time.time() - start:.0f} s)", flush=True)


# Device layers may not lie over a cell, so Activ and GatPoly fill only where no instance stands. The margin keeps
# them clear of the cells' wells and implants. GatPoly bars take the strip outside the bond pads, and Activ squares
# the rest.
device_room = inside - outlines.sized(um(1.5))
outer_strip = db.Region(die) - db.Region(die).sized(um(-arguments.bond_pad_offset))
activ_size = 4.4 if arguments.stacked_gatpoly else 4.8
activ_fill = lay_tiles(device_room - outer_strip.sized(um(1.1)), 1, activ_size, activ_size, 5.8, 5.8)
note("Activ", 1, activ_fill)
gatpoly_fill = lay_tiles((device_room & outer_strip) - activ_fill.sized(um(1.1)), 5, 5.0, 1.4, 6.2, 2.5)

# A die whose rows are mostly logic has too little GatPoly of its own, and the room outside the cells cannot hold
# both layers apart at their global densities. GatPoly squares then cover the Activ squares with the 0.18 um end cap
# of rule GFil.j on every side, 4.8 um wide against the 5 um limit of GFil.a and 1 um apart.
if arguments.stacked_gatpoly:
    stacked = activ_fill.sized(um(0.2))
    top.shapes(layout.layer(5, 22)).insert(stacked)
    gatpoly_fill += stacked
note("GatPoly", 5, gatpoly_fill)

# Metal1 fill runs between the cell rails, one bar a row, on the rows' pitch from the die's origin.
metal1_room = inside - drawn_outside_memories(8).sized(um(0.6)) - memory_outlines.sized(um(0.6))
metal1_fill = lay_tiles(metal1_room, 8, 5.0, 2.0, 5.6, 3.78, 0.89)
note("Metal1", 8, metal1_fill)

# Metal2 to Metal5: dashes 2 um wide and at most 4.55 um long along each layer's routing direction, each cut to
# rectangles of the free room. The logic in the middle of the core routes sparsely while the memories
# and pads are dense, so the pitch of the dashes across the routing direction is chosen tile by tile to bring each
# 200 um tile near the aim. The memories' own metal reaches Metal4, so they take no fill below Metal5.
aim = arguments.metal_aim / 100.0
tile = um(200.0)
stripe = um(2.0)
dash_gap = 0.45
dash_share = (5.0 - dash_gap) / 5.0
memory_boxes = [(instance.cell_index, instance.bbox()) for instance in top.each_inst() if instance.cell_index in memories]
memory_density = {}
for index in {index for index, _ in memory_boxes}:
    cell = layout.cell(index)
    for layer in (10, 30, 50, 67):
        area = sum(db.Region(cell.begin_shapes_rec(shapes)).merged().area() for shapes in layout.layer_indexes()
                   if layout.get_info(shapes).layer == layer and layout.get_info(shapes).datatype == 0)
        memory_density[index, layer] = area / cell.bbox().area()

grid = um(0.005)
fill_space = um(0.42)
half = um(0.5)


def on_grid(box):
    """the box shrunk to the manufacturing grid, if still at least 1 um on each side"""
    left = -(-box.left // grid) * grid
    bottom = -(-box.bottom // grid) * grid
    right = box.right // grid * grid
    top_edge = box.top // grid * grid
    if min(right - left, top_edge - bottom) < um(1.0):
        return None
    return db.Box(left, bottom, right, top_edge)


for name, layer, vertical in (("Metal2", 10, True), ("Metal3", 30, False), ("Metal4", 50, True), ("Metal5", 67, False)):
    drawn = drawn_outside_memories(layer)
    room = inside - drawn.sized(um(0.6))
    if layer != 67:
        room -= memory_outlines.sized(um(0.6))
    stripes = db.Region()
    for x in range(die.left, die.right, tile):
        for y in range(die.bottom, die.top, tile):
            box = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            free = room.area(box)
            if free == 0:
                continue
            present = drawn.area(box) + sum(memory_density[index, layer] * (outline & box).area()
                                            for index, outline in memory_boxes if outline.overlaps(box))
            share = (aim * box.area() - present) / free
            if share < 0.05:
                continue
            pitch = max(um(2.0 + dash_gap), um(round(2.0 * dash_share / share, 2)))
            inner = box.enlarged(-um(0.3), -um(0.3))
            if vertical:
                for left in range(inner.left, inner.right - stripe, pitch):
                    stripes.insert(db.Box(left, inner.bottom, left + stripe, inner.top))
            else:
                for bottom in range(inner.bottom, inner.top - stripe, pitch):
                    stripes.insert(db.Box(inner.left, bottom, inner.right, bottom + stripe))
    cuts = db.Region()
    for offset in range(die.bottom if vertical else die.left, die.top if vertical else die.right, um(5.0)):
        if vertical:
            cuts.insert(db.Box(die.left, offset + um(5.0 - dash_gap), die.right, offset + um(5.0)))
        else:
            cuts.insert(db.Box(offset + um(5.0 - dash_gap), die.bottom, offset + um(5.0), die.top))
    # Each dash's free part is laid as separate rectangles, each on the 5 nm grid and at least 1 um by 1 um (rule
    # MxFil.a1): of the part that a 1 um square can reach, the largest rectangle that a split into horizontal or
    # vertical bands gives, then the largest of what stays at least 0.42 um from the rectangles taken (rule MxFil.b),
    # up to four. A dash cut to an L, a notch or two parts meeting at a corner would otherwise keep a neck or corner
    # under 1 um, or a gap under 0.42 um, within one shape. Dashes are 0.45 um apart, which leaves windows of
    # 800 um beside the memories, which take no fill below Metal5, at or over the 25% of rules M2Fil.h to M4Fil.h.
    pieces = db.Region()
    for polygon in ((room & stripes) - cuts).each():
        if polygon.is_box():
            box = on_grid(polygon.bbox())
            if box is not None:
                pieces.insert(box)
            continue
        rest = db.Region(polygon)
        for _ in range(4):
            rest = rest.sized(-half).sized(half) & rest
            best = None
            for part in rest.each():
                for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
                    for band in ([part] if part.is_box() else part.decompose_trapezoids(mode)):
                        box = on_grid(band.bbox()) if band.is_box() else None
                        if box is not None and (best is None or box.area() > best.area()):
                            best = box
            if best is None:
                break
            pieces.insert(best)
            rest -= db.Region(best.enlarged(fill_space, fill_space))
            if rest.is_empty():
                break
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    note(name, layer, pieces)

# top metals: 5 by 10 um, 3 um from other metal
for name, layer in (("TopMetal1", 126), ("TopMetal2", 134)):
    room = inside - drawn_outside_memories(layer).sized(um(3.0))
    note(name, layer, lay_tiles(room, layer, 5.0, 10.0, 10.0, 16.0))

with open(arguments.summary, "w") as out:
    out.write("\n".join(report) + "\n")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.output, options)
