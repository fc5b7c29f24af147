# Routed layout picture from the GDS: macros, standard-cell density by unit, labels
# klayout -zz -r flow/gds_picture.py -rd gds=6_final.gds -rd out=PICTURE.png [-rd width=1000]
#   [-rd marks=REGEX -rd mark_title=TEXT]  (instances to mark, such as an ECO's new cells)

import os
import re
from collections import Counter

import pya

width = int(globals().get("width", 1000))
marks = re.compile(globals()["marks"]) if globals().get("marks") else None
mark_title = globals().get("mark_title", "marked cells")
marked = []
lef_folder = globals().get("lefs", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))

# Units and their colours, as in the placement map
colours = {
    "rx": 0xe74c3c, "corr": 0x3498db, "out": 0xf1c40f, "stats": 0x2ecc71,
    "solver": 0x9b59b6, "packet": 0xe67e22, "accum": 0x16a085, "logic": 0x95a5a6,
}
titles = {
    "rx": "lane receivers", "corr": "correction", "out": "output", "stats": "statistics",
    "solver": "solver", "packet": "packet port", "accum": "accumulators", "logic": "other logic",
}
unit_pattern = re.compile(r"^u_(?:(rx|corr)[0-3]|(packet|out)|cal\.u_(stats|solver|accum))\.")
physical_only = re.compile(r"^(FILLER|DECAP|TAPCELL)")

source = pya.Layout()
source.read(gds)
top = source.top_cell()
scale = source.dbu
die = top.bbox().to_dtype(scale)

# Macro outlines come from their LEF SIZE, because the register files are
# LEF-only and their GDS cells are empty.
def macro_size(master):
    with open(os.path.join(lef_folder, f"{master}.lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise RuntimeError(f"no SIZE for {master} in {lef_folder}")


sizes = {}

# Cells and macros. The merged GDS keeps each instance's name in property 1.
tile = 1.08
columns = int(die.width() / tile) + 1
rows = int(die.height() / tile) + 1
used = [[0.0] * columns for row in range(rows)]
votes = [[Counter() for column in range(columns)] for row in range(rows)]
macros = []
reach = 3
named = 0

for inst in top.each_inst():
    master = inst.cell.name
    if master.startswith("VIA") or physical_only.match(master):
        continue
    if "_ASAP7_" not in master:
        if master not in sizes:
            sizes[master] = macro_size(master)
        size = pya.DBox(0, 0, *sizes[master])
        macros.append(inst.dcplx_trans * size)
        continue
    box = inst.bbox().to_dtype(scale)

    first_column = max(0, int(box.left / tile))
    last_column = min(columns - 1, int(box.right / tile))
    first_row = max(0, int(box.bottom / tile))
    last_row = min(rows - 1, int(box.top / tile))
    for row in range(first_row, last_row + 1):
        for column in range(first_column, last_column + 1):
            square = pya.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
            used[row][column] += (square & box).area()

    if marks and inst.prop_id and marks.match(str(inst.property(1))):
        marked.append(box)

    match = unit_pattern.match(str(inst.property(1))) if inst.prop_id else None
    if match:
        unit = next(group for group in match.groups() if group)
        named += 1
        centre_column = int(box.center().x / tile)
        centre_row = int(box.center().y / tile)
        for row in range(max(0, centre_row - reach), min(rows, centre_row + reach + 1)):
            for column in range(max(0, centre_column - reach), min(columns, centre_column + reach + 1)):
                votes[row][column][unit] += 1

if not named:
    raise RuntimeError(f"no instance of a unit is named in {gds}")

# Picture layout, one layer for each unit and density step
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
steps = 5
layers = {}


def layer_for(name, colour, frame=None):
    if name not in layers:
        layers[name] = (picture.layer(len(layers) + 1, 0), colour, colour if frame is None else frame)
    return layers[name][0]


def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# Density tiles. Only registers keep their unit's name after synthesis, so each
# tile takes the unit of most registers within three tiles around it.
for row in range(rows):
    for column in range(columns):
        density = min(1.0, used[row][column] / (tile * tile))
        if density < 0.02:
            continue
        unit = votes[row][column].most_common(1)[0][0] if votes[row][column] else "logic"
        step = min(steps - 1, int(density * steps))
        colour = tint(colours[unit], 0.3 + 0.7 * step / (steps - 1))
        layer = layer_for(f"{unit}{step}", colour)
        canvas.shapes(layer).insert(pya.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

# Macros and die
macro_layer = layer_for("macro", 0x5d6d7e, 0x1b2631)
for box in macros:
    canvas.shapes(macro_layer).insert(box)
# Marked cells, each drawn 1.6 um wide so that one cell shows
mark_layer = layer_for("mark", 0xff0000, 0x800000)
for box in marked:
    centre = box.center()
    canvas.shapes(mark_layer).insert(pya.DBox(centre.x - 0.8, centre.y - 0.8, centre.x + 0.8, centre.y + 0.8))
if marks and not marked:
    raise RuntimeError(f"no instance matches {marks.pattern} in {gds}")
outline_layer = layer_for("outline", 0x000000)
canvas.shapes(outline_layer).insert(pya.DPath([die.p1, pya.DPoint(die.right, die.bottom), die.p2,
                                                pya.DPoint(die.left, die.top), die.p1], 0.4))

# Labels and legend
text_layer = layer_for("text", 0x000000)
generator = pya.TextGenerator.default_generator()
letter = 3.0 / 0.7


def label(text, x, y, layer=text_layer, right=False):
    shapes = generator.text(text, picture.dbu, letter)
    if right:
        x -= shapes.bbox().width() * picture.dbu
    shapes.move(int(x / picture.dbu), int(y / picture.dbu))
    canvas.shapes(layer).insert(shapes)
    return shapes.bbox().width() * picture.dbu


swatch = 3.0
gap = 1.0
entries = [(colours[unit], titles[unit]) for unit in colours] + [(None, "register file")]
x = die.left
y = die.bottom - 2.5 * swatch
for colour, title in entries:
    needed = swatch + gap + len(title) * 0.6 * letter + 2 * swatch
    if x + needed > die.right:
        x = die.left
        y -= 2 * swatch
    layer = macro_layer if colour is None else (mark_layer if colour == 0xff0000 else layer_for(f"key_{title}", colour))
    canvas.shapes(layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
    x += swatch + gap + label(title, x + swatch + gap, y) + 2 * swatch

x = die.left
y -= 2 * swatch
for step in range(steps):
    layer = layer_for(f"logic{step}", tint(colours["logic"], 0.3 + 0.7 * step / (steps - 1)))
    canvas.shapes(layer).insert(pya.DBox(x + step * swatch, y, x + (step + 1) * swatch, y + swatch))
x += steps * swatch + gap
x += label("standard-cell density, 0 to 100%", x, y) + 2 * swatch
# The marked cells' key goes on the density row, clear of the die's size
if marked:
    canvas.shapes(mark_layer).insert(pya.DBox(x, y, x + swatch, y + swatch))
    label(f"{mark_title} ({len(marked)})", x + swatch + gap, y)

bar = 20.0
canvas.shapes(text_layer).insert(pya.DBox(die.right - bar, y + 0.3 * swatch, die.right, y + 0.6 * swatch))
label(f"{bar:.0f} um", die.right - bar - gap, y, right=True)
label(f"die {die.width():.1f} x {die.height():.1f} um", die.right, y + 2 * swatch, right=True)

# Render
view = pya.LayoutView()
index = view.show_layout(picture, True)
view.active_cellview_index = index
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, (layer, fill, frame) in layers.items():
    info = picture.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.name = name
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
frame = canvas.dbbox().enlarged(2.0, 2.0)
height = int(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(out, width, height)
print(f"picture: {out}, {len(macros)} macros, {width} x {height} px")
