# mctf hand-off manifest

import hashlib
import os
import sys

folder, commit, build, database = sys.argv[1:5]
modes = ["func"] + [mode for mode in sys.argv[5:] if mode != "func"]

# Name the corner or mode of each file
# The func Liberty views keep their release names. A view of another mode
# carries the mode in its name.
labels = {
    "mctf.gds": ("GDS", "-"),
    "mctf.lef": ("abstract LEF", "-"),
    "mctf.def": ("DEF", "-"),
    "mctf.v": ("netlist", "-"),
}
for mode in modes:
    for corner in ("SS", "TT", "FF"):
        if mode == "func":
            labels[f"mctf_{corner}.lib"] = ("Liberty", corner)
        else:
            labels[f"mctf_{mode}_{corner}.lib"] = ("Liberty", f"{mode} at {corner}")
labels.update({
    "mctf_SS.spef": ("SPEF", "SS"),
    "mctf_TT.spef": ("SPEF", "TT"),
    "mctf_FF.spef": ("SPEF", "FF"),
    "sdc/mctf_func.sdc": ("SDC", "func"),
    "sdc/mctf_shift.sdc": ("SDC", "shift"),
    "sdc/mctf_common.sdc": ("SDC", "func, shift"),
    "rules_report.txt": ("rules report", "-"),
})

# List every file with its checksum
rows = []
for name, (view, corner) in labels.items():
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"manifest: FAIL, {path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    rows.append((name, view, corner, str(os.path.getsize(path)), digest.hexdigest()[:16], commit, build))
    print(f"manifest: {name} {view} {corner}")

# Refuse files that no label names
# A view left over from another mode would otherwise go out unlisted.
for root, _, names in os.walk(folder):
    for name in names:
        relative = os.path.relpath(os.path.join(root, name), folder)
        if relative not in labels and relative != "MANIFEST.txt":
            sys.exit(f"manifest: FAIL, {relative} is not a view of modes {', '.join(modes)}")

# Write the manifest
with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
    stream.write(f"# mctf hand-off views, written at commit {commit}\n")
    stream.write(f"# from the database {database}\n")
    stream.write("# The three SPEF files are one extraction: the kit's rules hold one corner.\n")
    header = ("file", "view", "corner or mode", "bytes", "sha256 (first 16)", "commit", "build folder")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
print(f"manifest: {len(rows)} files listed in {folder}/MANIFEST.txt")
