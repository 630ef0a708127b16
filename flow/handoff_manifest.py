# mctf hand-off manifest

import hashlib
import os
import sys

folder, commit, build, database = sys.argv[1:5]

# Name the corner or mode of each file
labels = {
    "mctf.gds": ("GDS", "-"),
    "mctf.lef": ("abstract LEF", "-"),
    "mctf.def": ("DEF", "-"),
    "mctf.v": ("netlist", "-"),
    "mctf_SS.lib": ("Liberty", "SS"),
    "mctf_TT.lib": ("Liberty", "TT"),
    "mctf_FF.lib": ("Liberty", "FF"),
    "mctf_SS.spef": ("SPEF", "SS"),
    "mctf_TT.spef": ("SPEF", "TT"),
    "mctf_FF.spef": ("SPEF", "FF"),
    "sdc/mctf_func.sdc": ("SDC", "func"),
    "sdc/mctf_shift.sdc": ("SDC", "shift"),
    "sdc/mctf_common.sdc": ("SDC", "func, shift"),
    "rules_report.txt": ("rules report", "-"),
}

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
