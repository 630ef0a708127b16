# Broken Liberty view for the timing model check

# Reproduce with: make timing-model-fault, or make timing-model-shift-fault
# for the SS shift view
# The late clock-to-output arc of w_ref_ready, the only west output, is made
# 20 ps slower, so the model's west output setup slack must move by about that.
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
with open(good) as stream:
    text = stream.read()

# Find the pin's arc without an sdf_cond, which holds the late times
pin = re.search(r'^    pin\("w_ref_ready"\) \{\n.*?^    \}\n', text, re.M | re.S)
if not pin:
    sys.exit(f"timing model fault: no pin w_ref_ready in {good}")
body = pin.group(0)
arcs = [arc for arc in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", body, re.M | re.S)
        if "rising_edge" in arc.group(0) and "sdf_cond" not in arc.group(0)]
if len(arcs) != 1:
    sys.exit(f"timing model fault: {len(arcs)} late clock arcs on w_ref_ready, not one")
arc = arcs[0]


# Add 20 ps to every delay of that arc
def shift(table):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:.2f}", table.group(2))
    return table.group(1) + values


shifted = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(?=\);)", shift, arc.group(0), flags=re.S)
body = body[: arc.start()] + shifted + body[arc.end():]
text = text[: pin.start()] + body + text[pin.end():]
with open(bad, "w") as stream:
    stream.write(text)
print(f"timing model fault: w_ref_ready clock-to-output arc 20 ps slower in {bad}")
