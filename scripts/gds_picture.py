"""A PNG of one area of a GDS, with the kit's layer colours and only the layers asked for.

    python3 scripts/gds_picture.py CHIP.gds OUT.png --box X0 Y0 X1 Y1 --layers 126/0 133/0 134/0 --size 800
"""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
parser.add_argument("--layers", nargs="+", required=True, help="LAYER/DATATYPE")
parser.add_argument("--size", type=int, default=800, help="pixels of the longer side")
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if os.path.isfile(properties):
    view.load_layer_props(properties)
wanted = set(arguments.layers)
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in wanted
    node.next()
view.max_hier()
x0, y0, x1, y1 = arguments.box
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = arguments.size if x1 - x0 >= y1 - y0 else round(arguments.size * (x1 - x0) / (y1 - y0))
height = arguments.size if y1 - y0 >= x1 - x0 else round(arguments.size * (y1 - y0) / (x1 - x0))
view.save_image(arguments.png, width, height)
