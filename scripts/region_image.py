import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="picture of a window of a routed DEF with some nets and cells marked")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--insts", nargs="+", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layout with net and instance names
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.produce_net_names = True
config.net_property_name = "net"
config.instance_property_name = "inst"
config.macro_resolution_mode = 1
config.via_cellname_prefix = "VIA_"
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
window = db.DBox(*args.area)
window_dbu = window.to_itype(layout.dbu)

metals = [f"M{index}" for index in range(1, 10)]
vias = [f"V{index}" for index in range(1, 9)]
layer_of = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name in metals + vias:
        layer_of[info.name] = index
missing = [name for name in metals[:7] + vias[:6] if name not in layer_of]
if missing:
    sys.exit(f"region image: no layer {' '.join(missing)} in {args.def_file}")

# wires of the named nets
nets = set(args.nets)
found = set()
bright = {name: db.Region() for name in metals + vias}
for name in metals:
    if name not in layer_of:
        continue
    for shape in top.shapes(layer_of[name]).each():
        net = shape.property("net")
        if net in nets:
            bright[name].insert(shape.polygon)
            if shape.bbox().touches(window_dbu):
                found.add(net)
if found != nets:
    sys.exit(f"region image: no wire in the window for net {' '.join(sorted(nets - found))}")

# Vias carry no net name, so a via belongs to a named net where its metal touches that net's wire. Stacked vias
# are reached by repeating until no via joins.
via_shapes = {}
candidates = []
for instance in top.each_overlapping_inst(window_dbu):
    if not instance.cell.name.startswith("VIA_"):
        continue
    if instance.cell_index not in via_shapes:
        via_shapes[instance.cell_index] = {}
        for name, index in layer_of.items():
            region = db.Region(instance.cell.begin_shapes_rec(index))
            if not region.is_empty():
                via_shapes[instance.cell_index][name] = region
    candidates.append({name: region.transformed(instance.trans)
                       for name, region in via_shapes[instance.cell_index].items()})
joined = True
while joined:
    joined = False
    remaining = []
    for shapes in candidates:
        if any(name in metals and not bright[name].interacting(region).is_empty() for name, region in shapes.items()):
            for name, region in shapes.items():
                bright[name] += region
            joined = True
        else:
            remaining.append(shapes)
    candidates = remaining

# cells to mark
insts = {}
for instance in top.each_inst():
    name = instance.property("inst")
    if name in args.insts:
        insts[name] = instance.dbbox()
missing = [name for name in args.insts if name not in insts]
if missing:
    sys.exit(f"region image: no instance {' '.join(missing)} in {args.def_file}")
outside = [name for name, box in insts.items() if not window.contains(box.center())]
if outside:
    sys.exit(f"region image: {' '.join(outside)} outside the window {window}")

# the layout's own layers, labels left out
base_layers = [index for index in layout.layer_indexes() if not layout.get_info(index).name.endswith(".LABEL")]

# the named nets on layers of their own
bright_layers = {}
for name in metals + vias:
    if bright[name].is_empty():
        continue
    bright_layers[name] = layout.layer(db.LayerInfo(1000 + len(bright_layers), 0))
    top.shapes(bright_layers[name]).insert(bright[name].merged())

# rings around the marked cells
rings = db.Region()
for box in insts.values():
    rings += db.Region(box.enlarged(0.45).to_itype(layout.dbu)) - db.Region(box.enlarged(0.3).to_itype(layout.dbu))
ring_layer = layout.layer(db.LayerInfo(1000 + len(bright_layers), 0))
top.shapes(ring_layer).insert(rings)

# view: the layout dim, the named nets bright, the cells boxed and named
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ruler-color", "#00ffff")
view.set_config("default-font-size", "2")
view.clear_layers()


def add_layer(index, color, dither, width=1, frame=None):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Every other layer is drawn in grey, lighter as it goes up, with the cells' outlines as frames.
for index in base_layers:
    name = layout.get_info(index).name
    if name == "OUTLINE":
        add_layer(index, 0x282828, 1)
        continue
    level = name.split(".")[0]
    grey = 0x28 + 0x06 * int(level[1:]) if level[:1] in "MV" and level[1:].isdigit() else 0x28
    add_layer(index, grey * 0x010101, 5, frame=(grey - 0x10) * 0x010101)
shine = {"M1": 0xff80c0, "M2": 0x40a0ff, "M3": 0x40ff40, "M4": 0xffff00, "M5": 0xff8000, "M6": 0xff40ff,
         "M7": 0xff4040}
for name in metals:
    if name in bright_layers:
        add_layer(bright_layers[name], shine[name], 0, 2)
for name in vias:
    if name in bright_layers:
        add_layer(bright_layers[name], 0xffffff, 0, 1)
add_layer(ring_layer, 0x00ffff, 0)

# Each marked cell gets a ring a little larger than itself, named on the side that faces the window's centre.
for name, box in sorted(insts.items()):
    marker = lay.Annotation()
    marker.p1 = box.enlarged(0.3).p1
    marker.p2 = box.enlarged(0.3).p2
    marker.outline = lay.Annotation.OutlineBox
    marker.style = lay.Annotation.StyleLine
    marker.fmt = name.replace("$", "$$")
    marker.fmt_x = ""
    marker.fmt_y = ""
    marker.main_position = lay.Annotation.PositionP2
    marker.main_xalign = lay.Annotation.AlignLeft if box.center().x < window.center().x else lay.Annotation.AlignRight
    view.insert_annotation(marker)

height = round(args.width * window.height() / window.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, window, False)
print(f"region image: {len(nets)} nets, {len(insts)} cells marked, {args.out}")
