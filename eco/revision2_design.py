#!/usr/bin/env python3
"""Writes the revision 2 design.json: the project's, with RTL, bench and cases in the patched copy"""

import json
import os
import sys

source, copy = sys.argv[1:3]
with open(source) as file:
    design = json.load(file)


def in_copy(path):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"revision2_design: {moved} is missing")
    return moved


bench = design["bench"]
design["files"] = [in_copy(path) for path in design["files"]]
bench["files"] = [in_copy(path) for path in bench["files"]]
bench["data"] = [in_copy(path) for path in bench["data"]]

# Written last and whole, since make takes this file as the copy's stamp
target = os.path.join(copy, "design.json")
with open(target + ".tmp", "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
os.replace(target + ".tmp", target)
