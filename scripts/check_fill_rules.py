# The GatPoly fill rules of the kit's layout rules that sign-off's DRC deck does not run, checked on a chip GDS:
# GFil.a (GatPoly fill at most 5.0 um wide), GFil.b (at least 0.7 um wide), GFil.c (at least 0.8 um apart), GFil.f (at
# least 1.1 um from a transistor gate, GatPoly over Activ) and GFil.j (GatPoly fill over Activ fill extends past it by
# at least 0.18 um on every side). The compact part lays GatPoly fill over its Activ fill, which only GFil.j governs.
# Fill is datatype 22 of Activ (1) and GatPoly (5). Any rule that finds a fault, and a GDS without GatPoly fill or
# without Activ, fails.
import argparse
import sys
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL fill rules: {arguments.gds} has {len(tops)} top cells")
top = tops[0]
store = db.DeepShapeStore()
store.threads = arguments.threads


def um(value):
    return int(round(value / layout.dbu))


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store).merged()


activ_fill, gatpoly_fill = region(1, 22), region(5, 22)
activ, gatpoly = region(1, 0), region(5, 0)
for name, shapes in (("GatPoly fill", gatpoly_fill), ("Activ", activ), ("GatPoly", gatpoly)):
    if shapes.is_empty():
        sys.exit(f"FAIL fill rules: {arguments.gds} has no {name}")
gates = gatpoly & activ

# Each rule gives its faults as edge pairs or polygons; the first few are listed with their place.
faults = {
    "GFil.a": gatpoly_fill.sized(-um(2.5)).sized(um(2.5)),
    "GFil.b": gatpoly_fill.width_check(um(0.7)),
    "GFil.c": gatpoly_fill.space_check(um(0.8)),
    "GFil.f": gatpoly_fill.separation_check(gates, um(1.1)),
    "GFil.j": activ_fill.enclosed_check(gatpoly_fill, um(0.18)),
    # Activ fill that GatPoly fill touches but does not cover has an edge that GFil.j's distance cannot measure.
    "GFil.j, part covered": activ_fill.interacting(gatpoly_fill) - gatpoly_fill,
}
covered = activ_fill.interacting(gatpoly_fill).count()
lines = [f"fill rules on {arguments.gds}: {gatpoly_fill.count()} GatPoly fill shapes, {activ_fill.count()} Activ fill "
         f"shapes of which {covered} lie under GatPoly fill, {gates.count()} gate regions"]
failed = 0
for rule, found in faults.items():
    count = found.count()
    places = []
    for item in found.each():
        box = item.bbox()
        places.append(f"({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f})")
        if len(places) == 3:
            break
    lines.append(f"{rule}: {count} faults" + (f", at {', '.join(places)}" if places else ""))
    failed += count > 0
open(arguments.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
if failed:
    print(f"FAIL fill rules: {failed} of {len(faults)} rules found faults")
    sys.exit(1)
print(f"PASS fill rules: {len(faults)} of {len(faults)} rules without a fault")
