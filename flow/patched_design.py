#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

usage: patched_design.py DESIGN_JSON COPY_DIR [CORE_PERIOD_NS FUNC_SDC] > OUT_JSON

Every RTL file, bench file and the model move to COPY_DIR; the bench's
data folders stay in the checkout, since the bench opens them from the
project's root. A faster grade also gives its core clock period and the
functional constraints that set it.
"""
import json
import os
import sys

if len(sys.argv) not in (3, 5):
    sys.exit(__doc__.strip().splitlines()[2])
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

if len(sys.argv) == 5:
    period, sdc = float(sys.argv[3]), sys.argv[4]
    if not os.path.isfile(sdc):
        sys.exit(f"{sdc} is missing")
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1:
        sys.exit("design.json has no single clk_core entry")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period
    design["flow"]["sdc"] = [sdc]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
