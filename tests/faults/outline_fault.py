# Broken hand-off folder for the outline check

# Reproduce with: make outline-fault
# The copy's abstract is one site (0.054 um) wider than the frozen die. The GDS
# and DEF are linked unchanged, so only the abstract's outline differs.
import os
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
os.makedirs(bad, exist_ok=True)

# Widen the abstract by one site
with open(f"{good}/mctf.lef") as stream:
    text = stream.read()
size = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+[\d.]+\s*;)", text, re.M)
width = float(size.group(2)) + 0.054
text = text[: size.start()] + f"{size.group(1)}{width:.3f}{size.group(3)}" + text[size.end():]
with open(f"{bad}/mctf.lef", "w") as stream:
    stream.write(text)
print(f"outline fault: abstract SIZE width {size.group(2)} -> {width:.3f} um in {bad}/mctf.lef")

# Link the other two views
for name in ("mctf.gds", "mctf.def"):
    target = f"{bad}/{name}"
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.realpath(f"{good}/{name}"), target)
    print(f"outline fault: {target} linked unchanged")
