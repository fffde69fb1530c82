#!/usr/bin/env python3

import argparse
import re
import sys

CLASSES = [
    ("port buffers", re.compile(r"^(input\d+|output\d+|.*_port\d+)$")),
    ("placement repair", re.compile(r"^(rebuffer|remap|fanout|load_slew|max_cap|max_length|split|wire)\d+$")),
    ("reset and scan_en", re.compile(r"^(reset_buffer_\d+|scan_en_buffer)_\d+_\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clock_delay_)")),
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


def lef_areas(paths):
    areas = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    areas[macro] = float(fields[1]) * float(fields[3].rstrip(";"))
    if not areas:
        sys.exit("no cell sizes read from the LEF files")
    return areas


# signal nets that reach an SRAM pin, with the instances on each
def sram_nets(path, macros):
    nets = []
    inside = False
    current = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    current = {"name": text.split()[1], "instances": set()}
                    nets.append(current)
                    text = text[2 + len(current["name"]):]
                if current is not None:
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        current["instances"].add(instance.replace("\\", ""))
    if not inside:
        sys.exit(f"no NETS section in {path}")
    return [net for net in nets if net["instances"] & macros]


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
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, for the area of each class")
    parser.add_argument("--list-other", action="store_true")
    args = parser.parse_args()

    synthesized = netlist_instances(args.netlist)
    areas = lef_areas(args.lef) if args.lef else {}
    counts = {label: 0 for label in ORDER + ["macros"]}
    area = {label: 0.0 for label in ORDER + ["macros"]}
    labels = {}
    masters = {}
    others = []
    for name, master in def_components(args.layout):
        label = classify(name, master, synthesized)
        if label is None:
            continue
        if areas and master not in areas:
            sys.exit(f"no size for {master} in the LEF files")
        counts[label] += 1
        area[label] += areas.get(master, 0.0)
        labels[name] = label
        masters[name] = master
        if label == "other":
            others.append(f"{name} {master}")

    total = sum(counts[label] for label in ORDER)
    total_area = sum(area[label] for label in ORDER)
    print(f"{'class':<20} {'cells':>7}" + (f" {'area (um2)':>12}" if areas else ""))
    for label in ORDER:
        print(f"{label:<20} {counts[label]:>7}" + (f" {area[label]:>12.1f}" if areas else ""))
    print(f"{'placed cells':<20} {total:>7}" + (f" {total_area:>12.1f}" if areas else ""))
    print(f"{'placed, less spares':<20} {total - counts['spare cells']:>7}"
          + (f" {total_area - area['spare cells']:>12.1f}" if areas else ""))
    print(f"{'macros':<20} {counts['macros']:>7}")
    print(f"{'synthesized, total':<20} {len(synthesized):>7}")

    # buffers and inverters that layout put on nets to or from an SRAM
    macros = {name for name, label in labels.items() if label == "macros"}
    added = {"placement repair", "hold buffers", "port buffers", "other"}
    on_sram = {}
    for net in sram_nets(args.layout, macros):
        for name in net["instances"]:
            if labels.get(name) in added and re.match(r"sg13g2_(buf|inv|dlygate)", masters[name]):
                on_sram[name] = labels[name]
    for label in sorted(set(on_sram.values())):
        count = sum(1 for value in on_sram.values() if value == label)
        print(f"on SRAM nets, {label:<14} {count:>5}")
    print(f"on SRAM nets, {'all':<14} {len(on_sram):>5}")
    if args.list_other:
        print("\n".join(others))


if __name__ == "__main__":
    main()
