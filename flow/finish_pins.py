# mctf GDS pin shapes

# Copy each metal's pin shapes onto its drawing layer
# The flow streams block pins on the pin datatype alone, so a check that reads
# only drawn metal would see the pins as open. The layer numbers come from the
# platform's KLayout technology file.
import re
import sys

import klayout.db as db

gds_path, tech_path = sys.argv[1], sys.argv[2]
with open(tech_path) as stream:
    text = stream.read()
pairs = dict(re.findall(r"'(M\d+(?:\.PIN)?) : (\d+/\d+)'", text))

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
copied = 0
for name, pin in sorted(pairs.items()):
    if not name.endswith(".PIN"):
        continue
    metal = name[: -len(".PIN")]
    if metal not in pairs:
        continue
    pin_layer = layout.layer(*map(int, pin.split("/")))
    metal_layer = layout.layer(*map(int, pairs[metal].split("/")))
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        top.shapes(metal_layer).insert(shape)
        copied += 1
    print(f"finish pins: {metal} {shapes.size()} pin shapes")
layout.write(gds_path)
print(f"finish pins: {copied} pin shapes copied onto drawn metal in {gds_path}")
