#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources.

usage: patched_design.py [--macro OLD=NEW]... DESIGN_JSON COPY_DIR [CORE_PERIOD_NS FUNC_SDC] > OUT_JSON

Every RTL file, bench file and the model move to COPY_DIR; the bench's
data folders stay in the checkout, since the bench opens them from the
project's root. A faster grade also gives its core clock period and the
functional constraints that set it. A revision with other memories names
each macro that it swaps with --macro.
"""
import json
import os
import sys

arguments = sys.argv[1:]
swaps = []
while len(arguments) >= 2 and arguments[0] == "--macro":
    old_macro, _, new_macro = arguments[1].partition("=")
    if not old_macro or not new_macro:
        sys.exit(f"--macro {arguments[1]}: expected OLD=NEW")
    swaps.append((old_macro, new_macro))
    arguments = arguments[2:]
if len(arguments) not in (2, 4) or any(argument.startswith("--") for argument in arguments):
    sys.exit(__doc__.strip().splitlines()[2])
design_path, copy_dir = arguments[0], arguments[1]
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

for old_macro, new_macro in swaps:
    if old_macro not in design["macros"]:
        sys.exit(f"{old_macro} is not among the design's macros")
    design["macros"] = [new_macro if macro == old_macro else macro for macro in design["macros"]]

if len(arguments) == 4:
    period, sdc = float(arguments[2]), arguments[3]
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
