import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

SPARE_COLOR = "#ff0000"
USED_SPARE_COLOR = "#ffff00"

# cell groups of each level by instance name, in legend order
UNITS = {
    "ufd_top": [
        ("spare cells", SPARE_COLOR, ["spare_"]),
        ("u_merge", "#ffc000", ["u_merge/"]),
        ("u_spine", "#30b0ff", ["u_spine/"]),
        ("u_round_ctrl", "#ff40b0", ["u_round_ctrl/"]),
        ("u_egress", "#30d050", ["u_egress/"]),
        ("u_ingress", "#b080ff", ["u_ingress/"]),
        ("u_clamp", "#ff6030", ["u_clamp/"]),
        ("u_regs, u_tap, u_mbist, u_power", "#30e0d0", ["u_regs/", "u_tap/", "u_mbist/", "u_power/"]),
        ("u_rbuf, u_clog and collars", "#e0d0a0", ["u_rbuf/", "u_rbuf_collar/", "u_clog/", "u_clog_collar/"]),
        ("clock tree", "#ffffff", ["clkbuf_"]),
    ],
    "ufd_tile": [
        ("spare cells", SPARE_COLOR, ["spare_"]),
        ("vertex array", "#30b0ff", ["g_slice"]),
        ("u_halo banks", "#ffc000", ["u_halo/"]),
        ("u_peel", "#30d050", ["u_peel/"]),
        ("u_loader", "#b080ff", ["u_loader/"]),
        ("u_union", "#ff40b0", ["u_union/"]),
        ("u_ctrl", "#30e0d0", ["u_ctrl/"]),
        ("clock tree", "#ffffff", ["clkbuf_"]),
    ],
}
OTHER_UNIT = ("buffers, ties and glue", "#909090", [])
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# signal wires, muted in the overview so that the cells stand out
WIRE_COLORS = {"M1": "#907060", "M2": "#7070e0", "M3": "#d05040", "M4": "#3090e0",
               "M5": "#e0a030", "M6": "#30b090", "M7": "#e0e040"}
OVERVIEW_WIRE_COLORS = {"M2": "#303848", "M3": "#36404f", "M4": "#3e4c64", "M5": "#46566f",
                        "M6": "#526686", "M7": "#5e7698"}
SUPPLY_COLOR = "#404040"
PIN_COLOR = "#ff2020"
LINE_COLOR = "#d0d0d0"
SOLID = 0
HOLLOW = 1
HATCHED = 9

# signal pins are small; the blocks' supply pins are straps
PIN_SIZE = 2.0
SUPPLY_DATATYPE = 10
PICTURE_LAYER = 1000


def read_layout(def_path, lef_paths):
    kit_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(kit_lef, "asap7_tech_1x_201209.lef")]
    config.lef_files += [os.path.join(kit_lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    config.lef_files += [os.path.join(kit_lef, "fakeram_256x128.lef")]
    config.lef_files += [os.path.abspath(path) for path in lef_paths]
    config.macro_resolution_mode = 1
    config.produce_inst_names = True
    config.special_routing_datatype = SUPPLY_DATATYPE
    layout = db.Layout()
    layout.read(def_path, options)
    return layout, config.instance_property_name


def insert_pins(layout, cell, trans, target):
    for layer_index in layout.layer_indexes():
        if not layout.get_info(layer_index).name.endswith(".PIN"):
            continue
        for shape in cell.shapes(layer_index).each():
            box = shape.dbbox()
            if max(box.width(), box.height()) <= PIN_SIZE:
                target.insert(box.transformed(trans))


def add_layer(view, layer, color, datatype=0, dither=SOLID, width=1, brightness=0):
    node = lay.LayerPropertiesNode()
    node.source_layer = layer
    node.source_datatype = datatype
    node.frame_color = int(color.lstrip("#"), 16)
    node.fill_color = int(color.lstrip("#"), 16)
    node.fill_brightness = brightness
    node.frame_brightness = brightness
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--area", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--detail", action="store_true", help="wires in layer colours over the cells, and the supplies")
parser.add_argument("--used-spares", help="a file that names the spare cells a fix has used, one a line")
parser.add_argument("--placed", action="store_true", help="a placement before the clock tree, which has none")
arguments = parser.parse_args()

layout, name_property = read_layout(arguments.def_path, arguments.lef)
top = layout.top_cell()
outline = layout.find_layer("OUTLINE")
die = top.dbbox_per_layer(outline)
used_spares = set(open(arguments.used_spares).read().split()) if arguments.used_spares else set()
units = [unit for unit in UNITS[top.name] if not (arguments.placed and unit[0] == "clock tree")] + [OTHER_UNIT]
if used_spares:
    units = [("spare cells used by fixes", USED_SPARE_COLOR, [])] + units
unit_layers = [layout.layer(PICTURE_LAYER + index, 0) for index in range(len(units))]
block_layer = layout.layer(PICTURE_LAYER + 90, 0)
pin_layer = layout.layer(PICTURE_LAYER + 91, 0)
label_layer = layout.layer(PICTURE_LAYER + 92, 0)

# cells by unit, and blocks as outlines with their signal pins
counts = [0] * len(units)
spare_groups = {}
used_boxes = []
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith("VIA_") or FILL_MASTERS.match(master):
        continue
    trans = instance.dcplx_trans
    box = instance.cell.dbbox_per_layer(outline).transformed(trans)
    name = (instance.property(name_property) or "").replace("\\", "")
    if not STANDARD_CELL.search(master):
        top.shapes(block_layer).insert(box)
        insert_pins(layout, instance.cell, trans, top.shapes(pin_layer))
        label = db.DText(name.split("/")[0], db.DTrans(box.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(label)
        continue
    group = len(units) - 1
    for index, (_, _, prefixes) in enumerate(units[:-1]):
        if prefixes and name.startswith(tuple(prefixes)):
            group = index
            break
    if name in used_spares:
        group = 0
        used_boxes.append(box)
    top.shapes(unit_layers[group]).insert(box)
    counts[group] += 1
    if name.startswith("spare_"):
        key = "_".join(name.split("_")[:2])
        spare_groups[key] = spare_groups.get(key, db.DBox()) + box
insert_pins(layout, top, db.DCplxTrans(), top.shapes(pin_layer))

# each spare group framed, since its cells are small at the top's scale
spare_layer = layout.layer(PICTURE_LAYER + 94, 0)
for box in spare_groups.values():
    top.shapes(spare_layer).insert(box.enlarged(die.width() / 300, die.width() / 300))

# used spares marked large enough to see at the top's scale
used_layer = layout.layer(PICTURE_LAYER + 95, 0)
grow = 0 if arguments.detail else die.width() / 600
for box in used_boxes:
    top.shapes(used_layer).insert(box.enlarged(grow, grow))
if len(used_boxes) != len(used_spares):
    raise SystemExit(f"{len(used_spares)} spare cells named as used, {len(used_boxes)} found")

for (label, color, _), count in zip(units, counts):
    print(f"{label}: {count} cells in {color}")
missing = [label for (label, _, prefixes), count in zip(units[:-1], counts) if count == 0 and prefixes]
if missing:
    raise SystemExit(f"no cells found for {', '.join(missing)}")

area = db.DBox(*arguments.area) if arguments.area else die.enlarged(die.width() / 200, die.width() / 200)

# routing layers that carry signal wires
layer_numbers = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == 0 and info.name in WIRE_COLORS and not top.shapes(layer_index).is_empty():
        layer_numbers[info.name] = info.layer
colors = WIRE_COLORS if arguments.detail else OVERVIEW_WIRE_COLORS
wires = {name: color for name, color in colors.items() if name in layer_numbers}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("drawing-workers", "4")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier_levels = 1

# cells over the wires in the overview, under them in the detail
if arguments.detail:
    for index, (_, color, _) in enumerate(units):
        add_layer(view, PICTURE_LAYER + index, color, brightness=-60)
    for name in wires:
        add_layer(view, layer_numbers[name], SUPPLY_COLOR, SUPPLY_DATATYPE)
for name, color in wires.items():
    add_layer(view, layer_numbers[name], color)
if not arguments.detail:
    for index, (_, color, _) in enumerate(units):
        add_layer(view, PICTURE_LAYER + index, color)

# blocks, channels, bank regions, pins and the outline
add_layer(view, PICTURE_LAYER + 90, LINE_COLOR, dither=HOLLOW, width=2)
for name, dither in (("PLACEMENT_BLK", HATCHED), ("REGIONS", HOLLOW)):
    if layout.find_layer(name) is not None:
        info = layout.get_info(layout.find_layer(name))
        add_layer(view, info.layer, LINE_COLOR, info.datatype, dither=dither)
add_layer(view, PICTURE_LAYER + 91, PIN_COLOR, width=2)
add_layer(view, PICTURE_LAYER + 94, SPARE_COLOR, dither=HOLLOW, width=2)
add_layer(view, PICTURE_LAYER + 95, USED_SPARE_COLOR)
add_layer(view, layout.get_info(outline).layer, LINE_COLOR, dither=HOLLOW)

# legend under the picture, five to a row
legend = [(label, color) for label, color, _ in units]
if arguments.detail:
    legend += list(wires.items())
else:
    if wires:
        legend.append((f"wires {min(wires)} to {max(wires)}", wires[max(wires)]))
legend.append(("signal pins", PIN_COLOR))
scale = arguments.width / area.width()
columns = 5
rows = (len(legend) + columns - 1) // columns
row_height = 18 / scale
swatch = 10 / scale
legend_box = db.DBox(area.left, area.bottom - rows * row_height - 8 / scale, area.right, area.bottom)
top.shapes(layout.layer(PICTURE_LAYER + 93, 0)).insert(legend_box)
add_layer(view, PICTURE_LAYER + 93, "#000000")
for index, (label, color) in enumerate(legend):
    x = area.left + 6 / scale + (index % columns) * area.width() / columns
    y = area.bottom - (index // columns + 1) * row_height - 2 / scale
    top.shapes(layout.layer(PICTURE_LAYER + 100 + index, 0)).insert(db.DBox(x, y, x + swatch, y + swatch))
    add_layer(view, PICTURE_LAYER + 100 + index, color)
    top.shapes(label_layer).insert(db.DText(label, db.DTrans(db.DVector(x + swatch * 1.5, y))))
add_layer(view, PICTURE_LAYER + 92, "#ffffff")
area += legend_box

height = round(arguments.width * area.height() / area.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, area, False)
print(f"{arguments.out}: {arguments.width} x {height} px, {area} um")
