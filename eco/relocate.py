#!/usr/bin/env python3
# Point a patched copy of the sources at its own folder

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
root = sys.argv[2].rstrip("/")

# Prefix every file list of design.json with the copy's folder
design_file = copy / "design.json"
design = json.loads(design_file.read_text())
design["files"] = [f"{root}/{name}" for name in design["files"]]
design["inc"] = [f"{root}/{name}" for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [f"{root}/{name}" for name in bench[key]]
design["model"] = f"{root}/{design['model']}"
design_file.write_text(json.dumps(design, indent=2) + "\n")
print(f"relocate: design.json lists {len(design['files'])} RTL and {len(bench['files'])} bench files under {root}")

# Read the test cases from the copy
package = copy / "tb" / "mctf_case_pkg.sv"
text = package.read_text()
names = text.count('"tests/cases/"')
if names == 0:
    sys.exit("relocate: FAIL, the case package does not name the case folder")
package.write_text(text.replace('"tests/cases/"', f'"{root}/tests/cases/"'))
print(f"relocate: test cases read from {root}/tests/cases, {names} places in the case package")
