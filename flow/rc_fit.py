#!/usr/bin/env python3
"""Fits per-layer wire resistance and capacitance for the layout stages.

Reads a routed DEF and the SPEF that sign-off extracted from it with the
kit's extraction rules, and writes set_layer_rc and set_wire_rc lines in the
units of the libraries (kohm and pF per micron). Cuts keep the technology
LEF's resistance.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_wires(path):
    units = None
    nets = {}
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"no UNITS line in {path}")
    units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"no NETS section in {path}")
    for block in text[start:end].split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or "+ ROUTED" not in block:
            continue
        name = head.group(1).replace("\\", "")
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = {}
        for piece in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = piece.split()
            if not words or words[0] not in lengths:
                continue
            layer = words[0]
            if "RECT" in piece:
                continue
            points = POINT.findall(piece)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            tail = piece.rsplit(")", 1)[-1].split()
            if tail and tail[0] not in ("+",):
                cut = re.match(r"(Via\d|TopVia\d)", tail[0])
                if cut:
                    vias[cut.group(1)] = vias.get(cut.group(1), 0) + 1
        nets[name] = (lengths, vias)
    if not nets:
        sys.exit(f"no routed nets read from {path}")
    return nets


def spef_nets(path):
    names = {}
    caps = {}
    res = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*") and line[1:2].isdigit() and section == "map":
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                current = names.get(key, key)
                caps[current] = float(total)
                res[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                res[current] += float(line.split()[-1])
    if not caps:
        sys.exit(f"no D_NET read from {path}")
    return caps, res


def lef_cuts(path):
    cuts = {}
    layer = None
    cut = False
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer, cut = match.group(1), False
            elif re.match(r"\s*TYPE\s+CUT\s*;", line):
                cut = True
            elif cut and layer.startswith(("Via", "TopVia")):
                match = re.match(r"\s*RESISTANCE\s+([0-9.eE+-]+)\s*;", line)
                if match:
                    cuts[layer] = float(match.group(1))
    if not cuts:
        sys.exit(f"no cut resistance read from {path}")
    return cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut resistance")
    args = parser.parse_args()

    wires = def_wires(args.layout)
    caps, res = spef_nets(args.spef)
    cut_ohms = lef_cuts(args.lef)

    rows, cap_rhs, res_rhs = [], [], []
    for name, (lengths, vias) in wires.items():
        if name not in caps or sum(lengths.values()) < 5.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS])
        cap_rhs.append(caps[name])
        via_ohms = sum(count * cut_ohms.get(cut, 0.0) for cut, count in vias.items())
        res_rhs.append(max(res[name] - via_ohms, 0.0))
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = numpy.array(rows)
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(cap_rhs), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, numpy.array(res_rhs), rcond=None)[0]
    if any(value <= 0 for value in cap_fit[1:]) or any(value <= 0 for value in res_fit[1:]):
        sys.exit(f"fit gave a value at or below zero: C {cap_fit} R {res_fit}")

    totals = matrix.sum(axis=0)
    used = totals[1:] / totals[1:].sum()
    print(f"# fitted on {len(rows)} nets; wire length share Metal2-Metal5 "
          + " ".join(f"{share:.3f}" for share in used))
    # a layer without signal wires takes the mean of the routed layers
    for index, layer in enumerate(LAYERS):
        if totals[index] > 0.001 * totals.sum():
            resistance, capacitance = res_fit[index] / 1000.0, cap_fit[index]
        else:
            resistance, capacitance = res_fit[1:].mean() / 1000.0, cap_fit[1:].mean()
        print(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    signal_r = float((res_fit[1:] * used).sum()) / 1000.0
    signal_c = float((cap_fit[1:] * used).sum())
    print(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}")
    print(f"set_wire_rc -clock -resistance {signal_r:.5E} -capacitance {signal_c:.5E}")
    for cut, ohms in cut_ohms.items():
        print(f"set_layer_rc -via {cut} -resistance {ohms / 1000.0:.4E}")


if __name__ == "__main__":
    main()
