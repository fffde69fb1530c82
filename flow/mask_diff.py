#!/usr/bin/env python3
"""Mask layers on which two GDS files of the block differ.

usage: mask_diff.py A.gds B.gds --lyp LAYERS.lyp [--allow Metal1,Via1,...] [--threads N]

KLayout's strmxor compares the two layouts hierarchically. Each layer with
differences is named from the kit's layer properties. With --allow, a
difference on any other layer fails.
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--lyp", required=True)
parser.add_argument("--allow", default=None, help="layer names, comma-separated, that may differ")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

names = {}
for properties in ElementTree.parse(arguments.lyp).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source")
    if name and source and re.fullmatch(r"\d+/\d+", source):
        names.setdefault(source, name)
if not names:
    sys.exit(f"{arguments.lyp}: no layer names read")

command = ["strmxor", "-u", "-l", "-n", str(arguments.threads), arguments.first, arguments.second]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
except (OSError, subprocess.TimeoutExpired) as error:
    sys.exit(f"strmxor did not run: {error}")
text = result.stdout + result.stderr

rows = []
if "No differences found" in text:
    if result.returncode != 0:
        sys.exit(f"strmxor said no differences but exited with {result.returncode}")
elif "Result summary" in text:
    for line in text.splitlines():
        match = re.match(r"^\s+(\d+/\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$", line)
        if match:
            rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
        elif re.match(r"^\s+\d+/\d+", line):
            sys.exit(f"can't read the strmxor line: {line.strip()}")
    if not rows:
        sys.exit("strmxor found differences but listed no layer:\n" + text[-2000:])
else:
    sys.exit(f"strmxor gave no result (exit {result.returncode}):\n" + text[-2000:])

allowed = None if arguments.allow is None else {layer.strip() for layer in arguments.allow.split(",") if layer.strip()}
refused = 0
print(f"{'layer':8s} {'name':22s} {'differences (hierarchical / flat)':>34s}")
for source, hierarchical, flat in rows:
    name = names.get(source, f"layer {source}")
    base = name.split(".")[0]
    verdict = ""
    if allowed is not None:
        verdict = "may change" if base in allowed else "NOT ALLOWED"
        refused += base not in allowed
    print(f"{source:8s} {name:22s} {hierarchical:>16d} / {flat:<15d} {verdict}")
if not rows:
    print("no layer differs")
layers = sorted({names.get(source, source).split(".")[0] for source, _, _ in rows})
print(f"layers that differ: {', '.join(layers) if layers else 'none'}")
if refused:
    print(f"mask_diff: FAIL, {refused} layers differ outside {', '.join(sorted(allowed))}")
    sys.exit(1)
print("mask_diff: pass" if allowed is not None else "mask_diff: done")
