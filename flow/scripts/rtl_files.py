#!/usr/bin/env python3
"""Print the RTL file list: design.json's "files" if the file exists, else rtl/*.sv."""
import glob
import json
import os
import sys

if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle).get("files")
    if not files:
        sys.exit("design.json has no file list")
else:
    files = sorted(glob.glob("rtl/*.sv"))
    # packages first, so that any reader finds them before their users
    files.sort(key=lambda name: not name.endswith("_pkg.sv"))
if not files:
    sys.exit("no RTL files found")
print(" ".join(files))
