# Drawn shapes and abstract against the L

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds")
parser.add_argument("--abstract")
parser.add_argument("--notch-width", type=float, default=0.35)
parser.add_argument("--notch-height", type=float, default=0.40)
parser.add_argument("--site-width", type=float, default=0.054)
parser.add_argument("--row-height", type=float, default=0.27)
args = parser.parse_args()

failed = 0


def report(ok, detail):
    global failed
    print(f"check_outline: {'PASS' if ok else 'FAIL'} {detail}", flush=True)
    if not ok:
        failed += 1


def give_up(detail):
    print(f"check_outline: FAIL {detail}", flush=True)
    sys.exit(1)


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


# Read the die from the DEF
try:
    with open(args.def_file) as handle:
        head = handle.read(1 << 20)
except OSError as error:
    give_up(f"can't read {args.def_file}: {error}")
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
if not units or not die:
    give_up(f"{args.def_file} has no rectangular DIEAREA or no UNITS line")
def_units = int(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) / def_units for value in die.groups())
if die_x0 != 0 or die_y0 != 0:
    give_up(f"the die starts at ({die_x0}, {die_y0}) instead of the origin")

# Build the L from the die and the notch shares, on the site and row grid
width, height = die_x1, die_y1
notch_x = width - round(args.notch_width * width / args.site_width) * args.site_width
notch_y = height - round(args.notch_height * height / args.row_height) * args.row_height
print(f"check_outline: die {width:.3f} x {height:.3f} um, notch from ({notch_x:.3f}, {notch_y:.3f}) um", flush=True)


def outline(dbu):
    points = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    return db.Region(db.Polygon([db.Point(round(x / dbu), round(y / dbu)) for x, y in points]))


# Check every shape of a layout against the L, layer by layer
def check_layout(layout, source, skip_top_layers=()):
    top = layout.top_cell()
    region_l = outline(layout.dbu)
    total = 0
    outside_total = 0
    per_layer = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name or f"{info.layer}/{info.datatype}"
        iterator = top.begin_shapes_rec(layer_index)
        if name in skip_top_layers:
            iterator.min_depth = 1
        shapes = db.Region(iterator)
        shapes.merged_semantics = False
        count = shapes.count()
        if count == 0:
            continue
        total += count
        outside = shapes.not_inside(region_l)
        per_layer[name] = count
        if not outside.is_empty():
            outside_total += outside.count()
            examples = "; ".join(microns(polygon.bbox(), layout.dbu) for polygon in list(outside.each())[:3])
            print(f"check_outline:   {source} {name}: {outside.count()} of {count} shapes outside the L, e.g. {examples}", flush=True)
    return total, outside_total, per_layer


# Read the DEF with every cell's LEF geometry
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
kinds = [("routing", "", 0), ("special_routing", ".SPECIAL", 1), ("via_geometry", ".VIA", 2), ("pins", ".PIN", 3),
         ("lef_pins", ".CELLPIN", 4), ("obstructions", ".CELLOBS", 5), ("fills", ".FILL", 6)]
for kind, suffix, datatype in kinds:
    setattr(config, f"{kind}_suffix", suffix)
    setattr(config, f"{kind}_datatype", datatype)
drawn = db.Layout()
drawn.read(args.def_file, options)
total, outside, per_layer = check_layout(drawn, "DEF", skip_top_layers=("OUTLINE",))
kinds = sorted({name.split(".", 1)[1] if "." in name else ("OUTLINE" if name == "OUTLINE" else "ROUTING") for name in per_layer})
print(f"check_outline: DEF {total} shapes on {len(per_layer)} layers, kinds {' '.join(kinds)}", flush=True)
needed = {"M1.SPECIAL", "M2.SPECIAL", "M1.CELLPIN", "OUTLINE"}
missing = sorted(needed - set(per_layer))
if missing:
    give_up(f"{args.def_file} gave no shapes on {' '.join(missing)}, so it can't be checked")
report(outside == 0, f"{outside} of {total} DEF shapes (wires, vias, pins, cells with their LEF geometry, fill) lie outside the L")

# Check the stream file, with each cell's own layout
if args.gds:
    stream = db.Layout()
    stream.read(args.gds)
    gds_total, gds_outside, gds_layers = check_layout(stream, "GDS")
    if gds_total == 0:
        give_up(f"{args.gds} holds no shapes")
    report(gds_outside == 0, f"{gds_outside} of {gds_total} GDS shapes on {len(gds_layers)} layers lie outside the L")

# Compare the abstract with the L and with the drawn metal
if args.abstract:
    with open(args.abstract) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO crm\n(.*?)^END crm", text, re.M | re.S)
    if not macro:
        give_up(f"{args.abstract} holds no macro crm")
    abstract = {}
    section = None
    layer = None
    for line in macro.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            section = words[0]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:-1]]
            points = [db.Point(round(x / drawn.dbu), round(y / drawn.dbu)) for x, y in zip(values[0::2], values[1::2])]
            if words[0] == "RECT":
                shape = db.Polygon(db.Box(points[0], points[1]))
            else:
                shape = db.Polygon(points)
            abstract.setdefault((section, layer), db.Region()).insert(shape)
        elif words[0] in ("PATH", "VIA") and section is not None:
            give_up(f"can't read the abstract line '{line.strip()}'")
    region_l = outline(drawn.dbu)
    overlap = abstract.get(("OBS", "OVERLAP"), db.Region())
    report(not overlap.is_empty() and (overlap ^ region_l).is_empty(), "the abstract's OVERLAP outline is the L")
    beyond = 0
    for (section, layer), shapes in abstract.items():
        beyond += shapes.not_inside(region_l).count()
    report(beyond == 0, f"{beyond} abstract shapes lie outside the L")
    uncovered = {}
    for layer in [f"M{level}" for level in range(1, 10)]:
        cover = abstract.get(("OBS", layer), db.Region()) + abstract.get(("PIN", layer), db.Region())
        cover.merge()
        count = 0
        for layer_index in drawn.layer_indexes():
            name = drawn.get_info(layer_index).name
            if name.split(".")[0] != layer:
                continue
            shapes = db.Region(drawn.top_cell().begin_shapes_rec(layer_index))
            shapes.merged_semantics = False
            count += shapes.not_inside(cover).count()
        if count:
            uncovered[layer] = count
    detail = ", ".join(f"{layer} {count}" for layer, count in uncovered.items()) or "none"
    report(not uncovered, f"drawn metal shapes that the abstract's obstructions and pins do not cover: {detail}")

if failed:
    print(f"check_outline: FAIL {failed} checks", flush=True)
    sys.exit(1)
print("check_outline: PASS every drawn shape lies inside the L", flush=True)
