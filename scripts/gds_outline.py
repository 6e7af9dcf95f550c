# Stream boundary as the L

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--boundary-layer", default="235/0")
args = parser.parse_args()


def give_up(detail):
    print(f"gds_outline: FAIL {detail}", flush=True)
    sys.exit(1)


# Read the die and the notch's placement blockage from the DEF
with open(args.def_file) as handle:
    text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not units or not die:
    give_up(f"{args.def_file} has no UNITS line or no DIEAREA at the origin")
scale = 1.0 / int(units.group(1))
width, height = (int(value) for value in die.groups())
notches = [(int(x0), int(y0)) for x0, y0, x1, y1 in
           re.findall(r"^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
           if int(x1) == width and int(y1) == height]
if len(notches) != 1:
    give_up(f"found {len(notches)} placement blockages at the northeast corner instead of the notch")
notch_x, notch_y = notches[0]

# Replace the die rectangle on the boundary layer with the L
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
layer_number, datatype = (int(value) for value in args.boundary_layer.split("/"))
layer = layout.find_layer(layer_number, datatype)
if layer is None:
    give_up(f"{args.gds} has no layer {args.boundary_layer}")
die_box = db.DBox(0, 0, width * scale, height * scale)
shapes = top.shapes(layer)
boxes = [shape for shape in shapes.each() if shape.is_box() and shape.dbox == die_box]
if len(boxes) != 1 or shapes.size() != 1:
    give_up(f"expected the die rectangle alone on {args.boundary_layer}, found {shapes.size()} shapes")
shapes.erase(boxes[0])
points = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
shapes.insert(db.DPolygon([db.DPoint(x * scale, y * scale) for x, y in points]))
layout.write(args.gds)
print(f"gds_outline: boundary {args.boundary_layer} drawn as the L, notch from ({notch_x * scale:.3f}, {notch_y * scale:.3f}) um")
