#!/usr/bin/env python3

import argparse
import re
import sys

CLASSES = [
    ("port buffers", re.compile(r"^(input\d+|output\d+|.*_port\d+)$")),
    ("placement repair", re.compile(r"^(rebuffer|remap|fanout|load_slew|max_cap|max_length|split|wire)\d+$")),
    ("reset and scan_en", re.compile(r"^(reset_buffer_\d+|scan_en_buffer)_\d+_\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload)")),
    ("hold buffers", re.compile(r"^hold(_sram)?\d+$")),
    ("scan gates", re.compile(r"^scan_(in|out)_gate_\d+$")),
]
SPARE = re.compile(r"^spare_")
ORDER = ["synthesized logic", "port buffers", "placement repair", "reset and scan_en", "clock tree",
         "hold buffers", "tie cells", "scan gates", "spare cells", "other"]


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"no cell instances read from {path}")
    return names


def def_components(path):
    components = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((fields[1].replace("\\", ""), fields[2]))
    if not components:
        sys.exit(f"no COMPONENTS section in {path}")
    return components


def classify(name, master, synthesized):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if master.startswith("RM_IHPSG13"):
        return "macros"

    # spare ties are tie cells by master, so the name is looked at first
    if SPARE.match(name):
        return "spare cells"
    if name in synthesized:
        return "synthesized logic"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--list-other", action="store_true")
    args = parser.parse_args()

    synthesized = netlist_instances(args.netlist)
    counts = {label: 0 for label in ORDER + ["macros"]}
    others = []
    for name, master in def_components(args.layout):
        label = classify(name, master, synthesized)
        if label is None:
            continue
        counts[label] += 1
        if label == "other":
            others.append(f"{name} {master}")

    total = sum(counts[label] for label in ORDER)
    print(f"{'class':<20} {'cells':>7}")
    for label in ORDER:
        print(f"{label:<20} {counts[label]:>7}")
    print(f"{'placed cells':<20} {total:>7}")
    print(f"{'placed, less spares':<20} {total - counts['spare cells']:>7}")
    print(f"{'macros':<20} {counts['macros']:>7}")
    print(f"{'synthesized, total':<20} {len(synthesized):>7}")
    if args.list_other:
        print("\n".join(others))


if __name__ == "__main__":
    main()
