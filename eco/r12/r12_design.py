#!/usr/bin/env python3
"""Point a patched copy of design.json at its own RTL and bench files."""
import json
import os
import sys

path = sys.argv[1]
folder = os.path.relpath(os.path.dirname(os.path.abspath(path)), os.path.dirname(os.path.abspath(__file__)) + "/..")
design = json.load(open(path))

# Rebase the source lists on the copy
design["files"] = [os.path.join(folder, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(folder, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(folder, design["model"])

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"r12_design: {path} reads {len(design['files'])} RTL and {len(design['bench']['files'])} bench files under {folder}")
