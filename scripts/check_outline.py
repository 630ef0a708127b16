# mctf outline of the hand-off views

import re
import sys

import klayout.db as db

folder, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
frozen = (0.0, 0.0, width, height)
failures = 0


def show(box):
    return f"({box[0]:.3f} {box[1]:.3f}) to ({box[2]:.3f} {box[3]:.3f}), {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um"


def judge(name, box):
    global failures
    if box is None:
        print(f"outline: FAIL, {name} gives no outline")
        failures += 1
        return
    same = all(abs(value - target) < 0.0005 for value, target in zip(box, frozen))
    print(f"outline: {name} {show(box)}{'' if same else '  FAIL'}")
    if not same:
        failures += 1


print(f"outline: frozen die {show(frozen)}")

# Read the abstract's size and origin
lef_box = None
with open(f"{folder}/mctf.lef") as stream:
    lef = stream.read()
macro = re.search(r"^MACRO mctf\b(.*?)^END mctf\b", lef, re.M | re.S)
if macro:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.M)
    if size:
        x, y = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
        lef_box = (x, y, x + float(size.group(1)), y + float(size.group(2)))
judge("abstract LEF SIZE", lef_box)

# Note abstract shapes beyond the size
if lef_box:
    outside = []
    for pin, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s", macro.group(1), re.M | re.S):
        for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body):
            x_low, y_low, x_high, y_high = map(float, rect)
            if x_low < lef_box[0] or y_low < lef_box[1] or x_high > lef_box[2] or y_high > lef_box[3]:
                outside.append(pin)
                break
    if outside:
        print(f"outline: note, {len(outside)} abstract pins reach beyond the size, for example {', '.join(outside[:4])}")

# Read the GDS top cell's bounding box
layout = db.Layout()
layout.read(f"{folder}/mctf.gds")
tops = layout.top_cells()
gds_box = None
if len(tops) == 1:
    box = tops[0].dbbox()
    gds_box = (box.left, box.bottom, box.right, box.top)
else:
    print(f"outline: GDS has {len(tops)} top cells, not one")
judge(f"GDS top cell {tops[0].name if tops else '?'} bounding box", gds_box)

# Name the GDS layers beyond the frozen die
if gds_box:
    for index in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(index)
        if box.empty():
            continue
        if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
            print(f"outline: GDS layer {layout.get_info(index)} spans {show((box.left, box.bottom, box.right, box.top))}")

# Read the DEF's die area
def_box = None
with open(f"{folder}/mctf.def") as stream:
    units = None
    for line in stream:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found and units:
            def_box = tuple(int(value) / units for value in found.groups())
            break
        if re.match(r"\s*(COMPONENTS|PINS)\b", line):
            break
judge("DEF DIEAREA", def_box)

# Give the verdict
if failures:
    print(f"outline: FAIL, {failures} of 3 views off the frozen outline")
    sys.exit(1)
print("outline: PASS, LEF, GDS and DEF all match the frozen outline")
