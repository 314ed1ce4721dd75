"""Write the design description of a patched copy: every path that the copy holds is taken from the copy."""

import json
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py DESIGN_JSON COPY_FOLDER")
design_file, copy_folder = sys.argv[1:]
with open(design_file) as stream:
    design = json.load(stream)


def relocate(path):
    moved = os.path.join(copy_folder, path)
    if not os.path.exists(moved):
        sys.exit(f"eco_design: {path} is not in {copy_folder}")
    return moved


design["files"] = [relocate(path) for path in design["files"]]
design["inc"] = [relocate(path) for path in design["inc"]]
design["model"] = relocate(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(path) for path in bench[key]]
json.dump(design, sys.stdout, indent=2)
print()
