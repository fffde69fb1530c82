#!/usr/bin/env python3
"""Counts the cells that the layout repairs added, by step, reason and unit.

Reads the DEF written after placement, after the clock-tree stage and after
routing. A repair cell is named by its reason; the first DEF that holds it
gives the step, and a setup repair cell that placement already holds
was kept from timing-driven global placement. Its unit is that of the registers or macros that it drives,
else that of the cell that drives it, followed back through other repair
cells.
"""

import argparse
import collections
import re
import sys

REASONS = [
    ("fanout", re.compile(r"^fanout\d+$")),
    ("transition", re.compile(r"^load_slew\d+$")),
    ("capacitance", re.compile(r"^max_cap\d+$")),
    ("wire length", re.compile(r"^(max_length|wire)\d+$")),
    ("setup", re.compile(r"^(rebuffer|split|remap)\d+$")),
    ("hold", re.compile(r"^hold(_sram)?\d+(_\d+)?$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clkinv)")),
]
STEPS = ["placement", "clock tree", "routing"]


def reason_of(name):
    for label, pattern in REASONS:
        if pattern.match(name):
            return label
    return None


def read_def(path):
    components = {}
    nets = []
    section = None
    with open(path) as layout:
        text = layout.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"no COMPONENTS section in {path}")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"no NETS section in {path}")
    for block in text[start:end].split(";\n"):
        head = block.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if pins:
            nets.append(pins)
    if not components or not nets:
        sys.exit(f"nothing read from {path}")
    return components, nets


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--routed", required=True)
    args = parser.parse_args()

    first_step = {}
    for step, path in zip(STEPS, [args.placed, args.cts, args.routed]):
        components, _ = read_def(path)
        for name in components:
            if reason_of(name) and name not in first_step:
                first_step[name] = step
    components, nets = read_def(args.routed)

    outputs = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin in outputs or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")]
        loads = [inst for inst, pin in pins if inst != "PIN" and inst not in drivers]
        for driver in drivers:
            loads_of[driver].extend(loads)
        for load in loads:
            if drivers:
                driver_of[load] = drivers[0]

    def unit(name, seen=0):
        units = collections.Counter(unit_of(load) for load in loads_of[name] if unit_of(load))
        if units:
            return units.most_common(1)[0][0]
        if seen < 40 and name in driver_of:
            driver = driver_of[name]
            if reason_of(driver):
                return unit(driver, seen + 1)
            return unit_of(driver) or "logic"
        return "logic"

    def macro(name):
        for load in loads_of[name]:
            if components.get(load, "").startswith("RM_"):
                return load.split(".")[0]
        driver = driver_of.get(name)
        if driver and components.get(driver, "").startswith("RM_"):
            return driver.split(".")[0]
        return None

    by_step = collections.Counter()
    by_unit = collections.Counter()
    at_macro = collections.Counter()
    for name, master in components.items():
        reason = reason_of(name)
        if reason is None or reason == "clock tree":
            continue
        step = first_step.get(name, "routing")
        if step == "placement" and reason == "setup":
            reason = "timing-driven placement"
        by_step[(step, reason)] += 1
        by_unit[(unit(name), reason)] += 1
        if macro(name):
            at_macro[(macro(name), reason)] += 1

    print("repair cells in the routed layout, by the step that added them and its reason")
    for (step, reason), count in sorted(by_step.items(), key=lambda item: (STEPS.index(item[0][0]), item[0][1])):
        print(f"  {step:12s} {reason:24s} {count:6d}")
    print(f"  total {sum(by_step.values())}")
    print("by unit of the registers or macros they drive")
    for (name, reason), count in sorted(by_unit.items(), key=lambda item: -item[1]):
        if count >= 20:
            print(f"  {name:14s} {reason:12s} {count:6d}")
    print("next to a macro pin")
    for (name, reason), count in sorted(at_macro.items(), key=lambda item: -item[1]):
        print(f"  {name:14s} {reason:12s} {count:6d}")


if __name__ == "__main__":
    main()
