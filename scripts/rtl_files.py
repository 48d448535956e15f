#!/usr/bin/env python3
import glob
import json
import os
import sys

root = sys.argv[1] if len(sys.argv) > 1 else "."
design = os.path.join(root, sys.argv[2] if len(sys.argv) > 2 else "design.json")
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    package = "rtl/dir_pkg.sv"
    others = sorted(path for path in glob.glob("rtl/*.sv", root_dir=root) if path != package)
    files = [package] + others
print(" ".join(os.path.join(os.path.abspath(root), path) for path in files))
