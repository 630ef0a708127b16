# Broken DEF for the rules report

# Reproduce with: make rules-report-fault
# The copy breaks each rule once. The trunk tap's output net gets an M4 segment
# away from its pins, one scan flop is slid against its neighbour, and a wire
# is laid on a reserved M7 track. The report must then fail on all three.
import re
import sys

good_def, bad_def, cell_lef = sys.argv[1:4]
with open(good_def) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Lay a long M4 segment on the trunk tap's output net, far from its pins
die = list(map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()))
start = re.search(r"^\s*- (clk_trunk\S*)", text, re.M)
end = text.index(";", start.end())
y = die[3] // 4
text = text[:end] + f"\n      NEW M4 ( {die[2] // 3} {y} ) ( {die[2] // 2} {y} ) " + text[end:]
print(f"rules fault: M4 segment on {start.group(1)} at y = {y / units:.3f} um")

# Slide one scan flop against the next one in its row
with open(cell_lef) as stream:
    widths = dict(re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY", stream.read(), re.S))
flops = re.findall(r"^\s*- (\S+) (SDFHx1_ASAP7_75t_R) \+ PLACED \( (\d+) (\d+) \) (\S+)", text, re.M)
rows = {}
for name, master, x, y, orient in flops:
    rows.setdefault(int(y), []).append((int(x), name, master))
first, second = None, None
for y, cells in sorted(rows.items()):
    if len(cells) >= 2:
        cells.sort()
        first, second = cells[0], cells[1]
        break
width = round(float(widths[first[2]]) * units)
old = re.search(rf"^\s*- {re.escape(second[1])} \S+ \+ PLACED \( \d+ ", text, re.M)
text = text[:old.start()] + old.group(0).replace(f"( {second[0]} ", f"( {first[0] + width} ") + text[old.end():]
print(f"rules fault: {second[1]} moved to abut {first[1]}")

# Lay a wire on a reserved M7 track
origin, step = map(int, re.search(r"TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M7", text).groups())
x = origin + 4 * step * ((die[2] // 2 - origin) // (4 * step))
start = re.search(r"^\s*- (clk_trunk\S*)", text, re.M)
end = text.index(";", start.end())
text = text[:end] + f"\n      NEW M7 ( {x} {die[3] // 3} ) ( {x} {die[3] // 2} ) " + text[end:]
print(f"rules fault: M7 wire on the reserved track at x = {x / units:.3f} um")

with open(bad_def, "w") as stream:
    stream.write(text)
print(f"rules fault: written {bad_def}")
