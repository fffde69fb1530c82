#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

usage: patched_design.py DESIGN_JSON COPY_DIR > OUT_JSON

Every RTL file, bench file and the model move to COPY_DIR; the bench's
data folders stay in the checkout, since the bench opens them from the
project's root.
"""
import json
import os
import sys

design_path, copy_dir = sys.argv[1], sys.argv[2]
with open(design_path) as source:
    design = json.load(source)


def moved(path):
    target = os.path.join(copy_dir, path)
    if not os.path.exists(target):
        sys.exit(f"{target} is missing from the patched copy")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
