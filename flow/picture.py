# Layout picture drawing

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path = os.environ["MCTF_SHAPES"]
picture_path = os.environ["MCTF_PICTURE"]
width = int(os.environ.get("MCTF_PICTURE_WIDTH", "1400"))

# Read the shapes
macros = []
cells = []
trunks = []
wires = []
die = None
reserved = None
units = None
with open(shapes_path) as shapes:
    for line in shapes:
        fields = line.split()
        kind = fields[0]
        if kind == "cell":
            cells.append(db.Box(*map(int, fields[1:5])))
        elif kind == "trunk":
            trunks.append((fields[1], db.Box(*map(int, fields[2:6]))))
        elif kind == "wire":
            wires.append(db.Box(*map(int, fields[2:6])))
        elif kind == "macro":
            macros.append((fields[1].replace("\\", ""), db.Box(*map(int, fields[3:7]))))
        elif kind == "die":
            die = db.Box(*map(int, fields[1:5]))
        elif kind == "reserved":
            reserved = tuple(map(int, fields[1:5]))
        elif kind == "units":
            units = int(fields[1])
        else:
            sys.exit(f"picture: unknown line in {shapes_path}: {line.strip()}")
if units is None or die is None or reserved is None or not macros or not cells or not trunks:
    sys.exit(f"picture: {shapes_path} lacks the units, the outline, the track grid, macros, cells or trunks")
print(f"picture: {len(macros)} macros, {len(cells)} cells, {len(trunks)} trunk boxes, {len(wires)} other M7 boxes")

# Give each macro a short name
def short_name(instance):
    found = re.search(r"g_(w|v)bank\[(\d+)\]", instance)
    if not found:
        return instance.split(".")[0]
    return f"{found.group(1).upper()}{found.group(2)}"

# Set up layers
layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("mctf")
inset = layout.create_cell("inset")
layer_names = ["outline", "cell", "inset_cell", "macro", "wire", "reserved", "trunk_m6", "trunk_m7", "frame", "label", "text"]
layer = {name: layout.layer(number + 1, 0) for number, name in enumerate(layer_names)}

# Draw the overview
top.shapes(layer["outline"]).insert(die)
for box in cells:
    top.shapes(layer["cell"]).insert(box)
for instance, box in macros:
    top.shapes(layer["macro"]).insert(box)
    label = db.Text(short_name(instance), db.Trans(box.center()))
    label.halign = db.Text.HAlignCenter
    label.valign = db.Text.VAlignCenter
    top.shapes(layer["label"]).insert(label)
for name, box in trunks:
    top.shapes(layer["trunk_m7" if name == "M7" else "trunk_m6"]).insert(box)

# Choose the enlarged window
# Centre it on the top end of the longest M7 trunk segment, where the trunk
# usually turns onto M6, and keep it inside the die.
window_width = int(float(os.environ.get("MCTF_INSET_WIDTH", "16")) * units)
window_height = int(float(os.environ.get("MCTF_INSET_HEIGHT", "5")) * units)
longest = max((box for name, box in trunks if name == "M7"), key=lambda box: box.height())
x_low = min(max(longest.center().x - window_width // 2, die.left), die.right - window_width)
y_low = min(max(longest.top - window_height // 2, die.bottom), die.top - window_height)
window = db.Box(x_low, y_low, x_low + window_width, y_low + window_height)
wire_region = db.Region(wires)
print(f"picture: enlarged window {window.to_dtype(layout.dbu)}")

# Draw the enlarged window
# Every fourth M7 track is reserved, counted from the first track of the grid.
origin, pitch, count, track_width = reserved
window_region = db.Region(window)
inset.shapes(layer["outline"]).insert(window)
inset.shapes(layer["inset_cell"]).insert(db.Region(cells) & window_region)
inset.shapes(layer["wire"]).insert(wire_region & window_region)
inset.shapes(layer["trunk_m6"]).insert(db.Region([box for name, box in trunks if name != "M7"]) & window_region)
inset.shapes(layer["trunk_m7"]).insert(db.Region([box for name, box in trunks if name == "M7"]) & window_region)
first = max(0, (window.left - origin) // pitch)
for track in range(first, count):
    x = origin + track * pitch
    if x > window.right:
        break
    if x >= window.left:
        inset.shapes(layer["reserved"]).insert(db.Box(x - track_width // 2, window.bottom, x + track_width // 2, window.top))

# Place the enlarged window below the overview with the legend beside it
scale = width / (die.width() * 1.04)
inset_pixels = 0.55 * width
magnification = inset_pixels / scale / window.width()
gap = int(0.06 * die.height())
inset_origin = db.Point(die.left, die.bottom - gap - int(window.height() * magnification))
placement = db.ICplxTrans(magnification, 0, False, inset_origin.x - int(window.left * magnification),
                          inset_origin.y - int(window.bottom * magnification))
top.insert(db.CellInstArray(inset.cell_index(), placement))
top.shapes(layer["frame"]).insert(window)
top.shapes(layer["frame"]).insert(db.Box(inset_origin, inset_origin + db.Vector(int(window.width() * magnification), int(window.height() * magnification))))

# Write the legend
legend_x = inset_origin.x + int(window.width() * magnification) + int(0.04 * die.width())
legend_top = die.bottom - gap
line_step = int(0.085 * die.height())
swatch = int(0.05 * die.height())
window_um = window.to_dtype(layout.dbu)
entries = [
    ("cell", "standard cells"),
    ("macro", "SRAM (W window bank, V vector store)"),
    ("trunk_m6", "clock trunk on M6"),
    ("trunk_m7", "clock trunk on M7"),
    ("reserved", "reserved M7 track, one in four"),
    ("wire", "other wires on M7"),
]
for row, (name, text) in enumerate(entries):
    y = legend_top - row * line_step
    top.shapes(layer[name]).insert(db.Box(legend_x, y - swatch, legend_x + swatch, y))
    caption = db.Text(text, db.Trans(legend_x + 2 * swatch, y - swatch // 2))
    caption.valign = db.Text.VAlignCenter
    top.shapes(layer["text"]).insert(caption)
notes = [
    f"Left: the framed {window_um.width():.0f} x {window_um.height():.0f} um window, enlarged",
    "M8 and M9 power grid not drawn",
]
for row, text in enumerate(notes):
    note = db.Text(text, db.Trans(legend_x, legend_top - (len(entries) + row) * line_step - swatch // 2))
    note.valign = db.Text.VAlignCenter
    top.shapes(layer["text"]).insert(note)

# Set up the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#1a1a1a")
view.set_config("text-font", "0")
view.set_config("default-text-size", "0.1")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {
    "cell": (0xc4c4c4, 0xc4c4c4, 0, 1),
    "inset_cell": (0xe8e8e8, 0xe8e8e8, 0, 0),
    "macro": (0xdbe8f6, 0x1f4e8c, 0, 2),
    "wire": (0xb0b0b0, 0xb0b0b0, 0, 1),
    "reserved": (0x1f5fd0, 0x1f5fd0, 0, 1),
    "trunk_m6": (0xf28e2b, 0xf28e2b, 0, 1),
    "trunk_m7": (0xd62728, 0xd62728, 0, 1),
    "outline": (0xffffff, 0x000000, 1, 1),
    "frame": (0xffffff, 0x000000, 1, 2),
    "label": (0x1f4e8c, 0x1f4e8c, 0, 0),
    "text": (0x1a1a1a, 0x1a1a1a, 0, 0),
}
for name in layer_names:
    fill, frame, dither, line_width = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_names.index(name) + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# Save the picture
# Draw at twice the size and scale down, which smooths the lines. A resolution
# of one third then makes the text and lines one and a half times their screen size.
extent = top.bbox()
margin = int(0.02 * die.width())
target = extent.enlarged(margin, margin).to_dtype(layout.dbu)
height = int(round(width * target.height() / target.width()))
view.save_image_with_options(picture_path, width, height, 0, 2, 1 / 3, target, False)
print(f"picture: {picture_path} written, {width} x {height} pixels")
