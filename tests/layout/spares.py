#!/usr/bin/env python3

import argparse
import collections
import math
import os
import re
import sys

RULES = ["groups", "runs", "ties", "inputs", "outputs", "antenna", "scan", "reach"]
TIE_FANOUT = 8
SAMPLE_STEP = 2.0
CHUNK = 25
SHOWN = 8

CLOCK_PORT = "clk_core"
SCAN_ENABLE_PORT = "scan_en"
TREE_PINS = ("CLK", "RESET_B", "SCE")

SPARE_CELL = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie(\d+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \S+)*"
                       r" \+ (?:(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)|UNPLACED) ;$")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STATEMENT_END = re.compile(r"(?:^|\s)[+;]")


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, pin_direction in self.pins.items() if pin_direction == direction]

    @property
    def antenna(self):
        return "ANTENNACELL" in self.kind

    @property
    def buffer(self):
        return len(self.signal_pins("INPUT")) == 1 and len(self.signal_pins("OUTPUT")) == 1


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = site = pin = None
        direction = use = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and pin is None and (master or site):
                    size = (float(words[1]), float(words[3]))
                    if master:
                        master.size = size
                    else:
                        sites[site] = size
                elif words[0] == "CLASS" and master and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and master:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            master.pins[pin] = direction
                        pin = None
                    elif master and words[1] == master.name:
                        master = None
                    elif site and words[1] == site:
                        site = None
    return masters, sites


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_nets = collections.defaultdict(dict)
        self.problems = []


def unescape(name):
    return name.replace("\\", "")


# connections of a net statement end at its first option or at the semicolon
def connection_part(text):
    end = STATEMENT_END.search(text)
    return (text[:end.start()], True) if end else (text, False)


def read_def(path):
    layout = Layout()
    expected = {}
    counted = collections.Counter()
    closed = set()
    unparsed = collections.Counter()
    section = None
    net = None
    collecting = False
    text = []

    def finish_net():
        if net is None:
            return
        joined = " ".join(text)
        connections = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(joined)]
        if CONNECTION.sub("", joined).strip():
            unparsed["NETS"] += 1
            if unparsed["NETS"] == 1:
                layout.problems.append(f"unparsed connections of net {net}: {joined[:80]}")
        layout.nets[net] = connections
        for inst, pin in connections:
            if inst != "PIN":
                layout.pin_nets[inst][pin] = net

    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    expected[section] = int(words[1])
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    match = ROW.match(stripped)
                    if match:
                        layout.rows.append(match.groups())
                    else:
                        unparsed["ROW"] += 1
                        if unparsed["ROW"] == 1:
                            layout.problems.append(f"unparsed row: {stripped[:80]}")
                continue

            if stripped == f"END {section}":
                if section == "NETS":
                    finish_net()
                    net = None
                closed.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if not stripped.startswith("-"):
                    match = None
                else:
                    match = COMPONENT.match(" ".join(stripped.split()))
                if match:
                    name, master, x, y, orient = match.groups()
                    place = (int(x), int(y), orient) if x is not None else None
                    layout.components[unescape(name)] = (master, place)
                    counted[section] += 1
                else:
                    unparsed["COMPONENTS"] += 1
                    if unparsed["COMPONENTS"] == 1:
                        layout.problems.append(f"unparsed component line: {stripped[:80]}")
            elif section in ("PINS", "SPECIALNETS"):
                if stripped.startswith("- "):
                    counted[section] += 1
            elif section == "NETS":
                if stripped.startswith("- "):
                    finish_net()
                    counted[section] += 1
                    words = stripped.split(None, 2)
                    net = unescape(words[1])
                    part, ended = connection_part(words[2] if len(words) > 2 else "")
                    text = [part]
                    collecting = not ended
                elif collecting and stripped.startswith("("):
                    part, ended = connection_part(stripped)
                    text.append(part)
                    collecting = not ended
                else:
                    collecting = False

    if layout.units is None:
        layout.problems.append("no UNITS line")
    if not layout.rows:
        layout.problems.append("no ROW lines")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in expected:
            layout.problems.append(f"no {name} section")
        elif name not in closed:
            layout.problems.append(f"{name} section not closed")
        elif counted[name] != expected[name]:
            layout.problems.append(f"{name} read {counted[name]} of {expected[name]}")
    strays = [inst for inst in layout.pin_nets if inst not in layout.components]
    if strays and "COMPONENTS" in closed:
        layout.problems.append(f"{len(strays)} instances on nets but not among the components, {strays[0]} first")
    for name, count in unparsed.items():
        if count > 1:
            layout.problems.append(f"{count} unparsed {name} lines in all")
    return layout


# spare groups from the instance names

class Group:
    def __init__(self):
        self.cells = {}
        self.ties = {}


def find_groups(layout):
    groups = collections.defaultdict(Group)
    strays = []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        cell = SPARE_CELL.match(name)
        tie = SPARE_TIE.match(name)
        if tie:
            groups[int(tie.group(1))].ties[int(tie.group(2))] = name
        elif cell:
            groups[int(cell.group(1))].cells[int(cell.group(2))] = name
        else:
            strays.append(name)
    return dict(groups), strays


def tied_inputs(master):
    if master.antenna:
        return []
    return [pin for pin in master.signal_pins("INPUT") if pin not in TREE_PINS]


def cell_box(layout, masters, name):
    master, place = layout.components[name]
    x, y, orient = place
    width, height = (round(side * layout.units) for side in masters[master].size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


class Check:
    def __init__(self, layout, masters, sites, spare_cells, tie_master, reach, used):
        self.layout = layout
        self.masters = masters
        self.sites = sites
        self.spare_cells = spare_cells
        self.tie_master = tie_master
        self.reach = reach
        self.used_listed = used is not None
        self.used = used or set()
        self.groups, self.strays = find_groups(layout)
        self.results = []
        self.root_cache = {}

    def report(self, rule, problems, figures):
        self.results.append((rule, not problems, figures, problems))

    def master_of(self, name):
        return self.masters[self.layout.components[name][0]]

    def um(self, value):
        return value / self.layout.units

    # driver of a net, followed back through buffers and inverters, and
    # whether an odd number of inverters lies between
    def root(self, net):
        if net is None:
            return "unconnected"
        if net in self.root_cache:
            return self.root_cache[net]
        seen = []
        inversions = 0
        result = None
        while result is None:
            if net in (name for name, _ in seen):
                result = f"loop at net {net}"
                break
            seen.append((net, inversions))
            drivers = []
            port = unknown = None
            for inst, pin in self.layout.nets.get(net, []):
                if inst == "PIN":
                    port = f"port {pin}"
                elif self.layout.components.get(inst, ("",))[0] not in self.masters:
                    unknown = f"{inst} {pin} (no LEF)"
                elif self.master_of(inst).pins.get(pin) == "OUTPUT":
                    drivers.append((inst, self.master_of(inst)))
            if len(drivers) > 1:
                result = f"net {net} with {len(drivers)} drivers"
            elif drivers and drivers[0][1].buffer:
                inst, master = drivers[0]
                inversions += "_inv" in master.name
                net = self.layout.pin_nets[inst].get(master.signal_pins("INPUT")[0])
                if net is None:
                    result = f"{inst} with its input open"
            elif drivers:
                inst, master = drivers[0]
                result = f"{inst} {master.signal_pins('OUTPUT')[0]}"
            else:
                result = port or unknown or f"net {net} undriven"
        for name, before in seen:
            self.root_cache[name] = result + (" inverted" if (inversions - before) % 2 else "")
        return self.root_cache[seen[0][0]]

    # roots of the tree pins of the ordinary flip-flops clocked from the clock port
    def tree_roots(self):
        ports = {"CLK": f"port {CLOCK_PORT}", "RESET_B": None, "SCE": f"port {SCAN_ENABLE_PORT}"}
        roots = {pin: collections.Counter() for pin in TREE_PINS}
        for name, (master_name, _) in self.layout.components.items():
            if name.startswith("spare_") or master_name not in self.masters:
                continue
            pins = self.layout.pin_nets.get(name, {})
            if not all(pin in pins for pin in TREE_PINS[:2]):
                continue
            if not self.root(pins["CLK"]).startswith(ports["CLK"]):
                continue
            for pin in TREE_PINS:
                root = self.root(pins.get(pin))
                if ports[pin] is None or root.split(" inverted")[0] == ports[pin]:
                    roots[pin][root] += 1
        trees = {}
        for pin in TREE_PINS:
            if roots[pin]:
                root, count = roots[pin].most_common(1)[0]
                trees[pin] = (root, count, sum(roots[pin].values()))
            else:
                trees[pin] = (ports[pin], 0, 0)
        return trees

    def spare_names(self, group):
        return [group.cells[k] for k in sorted(group.cells)]

    def check_groups(self):
        problems = [f"{name} does not follow the spare names" for name in self.strays]
        numbers = sorted(self.groups)
        missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        if missing:
            problems.append(f"group numbers missing: {' '.join(map(str, missing))}")
        inputs = sum(len(tied_inputs(self.masters[master])) for master in self.spare_cells)
        tie_need = math.ceil(inputs / TIE_FANOUT)
        cells = ties = 0
        area = 0.0
        for g in numbers:
            group = self.groups[g]
            wanted = {k: f"spare_{g}_{k}_{master.removeprefix('sg13g2_')}" for k, master in enumerate(self.spare_cells)}
            for k, name in wanted.items():
                if group.cells.get(k) != name:
                    problems.append(f"group {g}: {name} missing")
                elif self.layout.components[name][0] != self.spare_cells[k]:
                    problems.append(f"{name} is a {self.layout.components[name][0]}")
            for k, name in group.cells.items():
                if wanted.get(k) != name:
                    problems.append(f"group {g}: {name} is not in the spare list")
            if len(group.ties) < tie_need:
                problems.append(f"group {g}: {len(group.ties)} ties for {inputs} inputs, {tie_need} needed")
            if sorted(group.ties) != list(range(len(group.ties))):
                problems.append(f"group {g}: ties numbered {' '.join(map(str, sorted(group.ties)))}")
            for name in group.ties.values():
                if self.layout.components[name][0] != self.tie_master:
                    problems.append(f"{name} is a {self.layout.components[name][0]}")
            for name in list(group.cells.values()) + list(group.ties.values()):
                master, place = self.layout.components[name]
                if place is None:
                    problems.append(f"{name} is not placed")
                if master in self.masters and self.masters[master].size:
                    width, height = self.masters[master].size
                    area += width * height
            cells += len(group.cells)
            ties += len(group.ties)
        figures = (f"{len(numbers)} groups (0 to {numbers[-1]}), {cells} cells, {ties} ties "
                   f"(at least {tie_need} a group), {area:.1f} um2")
        self.report("groups", problems, figures)

    def check_runs(self):
        problems = []
        broken = set()
        self.boxes = {}
        for g, group in sorted(self.groups.items()):
            names = [name for name in group.cells.values() if self.layout.components[name][1]]
            if not names:
                continue
            boxes = [cell_box(self.layout, self.masters, name) for name in names]
            rows = {box[1] for box in boxes}
            x0, x1 = min(box[0] for box in boxes), max(box[2] for box in boxes)
            y0, y1 = min(box[1] for box in boxes), max(box[3] for box in boxes)
            self.boxes[g] = (x0, y0, x1, y1)
            if len(rows) > 1:
                problems.append(f"group {g} spans {len(rows)} rows")
                broken.add(g)
                continue

            # the group's own ties may sit inside the run
            for name in group.ties.values():
                if self.layout.components[name][1]:
                    box = cell_box(self.layout, self.masters, name)
                    if box[1] == y0 and x0 < box[2] and box[0] < x1:
                        boxes.append(box)
            boxes.sort()
            edge = x0
            for box in boxes:
                if box[0] != edge:
                    problems.append(f"group {g}: {'gap' if box[0] > edge else 'overlap'} at x {self.um(box[0]):.2f}")
                    broken.add(g)
                    break
                edge = box[2]
            if not any(row[1] == y0 and row[0] <= x0 and x1 <= row[2] for row in self.row_boxes):
                problems.append(f"group {g} is not inside one row")
                broken.add(g)
        whole = len(self.boxes) - len(broken)
        self.report("runs", problems, f"{whole} of {len(self.boxes)} groups in one run on one row")

    def tie_nets(self, group):
        """The nets that the group's own tie cells drive."""
        nets = set()
        for name in group.ties.values():
            outputs = self.master_of(name).signal_pins("OUTPUT")
            net = self.layout.pin_nets.get(name, {}).get(outputs[0]) if outputs else None
            if net is not None:
                nets.add(net)
        return nets

    def check_ties(self):
        problems = []
        ties = pins = most = 0
        for g, group in sorted(self.groups.items()):
            members = set(group.cells.values())
            for name in group.ties.values():
                if name in self.used:
                    continue
                ties += 1
                master = self.master_of(name)
                outputs = master.signal_pins("OUTPUT")
                net = self.layout.pin_nets.get(name, {}).get(outputs[0]) if outputs else None
                if net is None:
                    problems.append(f"{name} drives no net")
                    continue
                sinks = [(inst, pin) for inst, pin in self.layout.nets[net] if inst != name]
                pins += len(sinks)
                most = max(most, len(sinks))
                if len(sinks) > TIE_FANOUT:
                    problems.append(f"{name} drives {len(sinks)} pins")
                strays = [f"{inst} {pin}" for inst, pin in sinks if inst not in members]
                if strays:
                    problems.append(f"{name} drives {', '.join(strays[:3])} outside group {g}")
        self.report("ties", problems, f"{ties} ties drive {pins} pins, at most {most} a tie")

    def check_inputs(self):
        problems = []
        trees = self.tree_roots()
        if trees["RESET_B"][0] is None:
            problems.append(f"no ordinary flip-flop clocked from {CLOCK_PORT} gives the reset root")
        tied = on_trees = 0
        for g, group in sorted(self.groups.items()):
            for name in self.spare_names(group):
                if name in self.used:
                    continue
                master = self.master_of(name)
                pins = self.layout.pin_nets.get(name, {})
                for pin in tied_inputs(master):
                    net = pins.get(pin)
                    if net in self.tie_nets(group):
                        tied += 1
                    else:
                        problems.append(f"{name} {pin} on {net or 'no net'}, not a tie of group {g}")
                for pin in TREE_PINS:
                    if pin not in master.pins:
                        continue
                    root = self.root(pins.get(pin))
                    if root == trees[pin][0]:
                        on_trees += 1
                    else:
                        problems.append(f"{name} {pin} reaches {root}, not {trees[pin][0]}")
        reached = ", ".join(f"{pin} {root} ({count} of {total})" for pin, (root, count, total) in trees.items())
        figures = f"{tied} inputs tied, {on_trees} tree pins on the roots of the {CLOCK_PORT} flip-flops: {reached}"
        self.report("inputs", problems, figures)

    def open_pins(self, want_antenna, direction):
        problems = []
        count = 0
        for group in self.groups.values():
            for name in self.spare_names(group):
                master = self.master_of(name)
                if name in self.used or master.antenna != want_antenna:
                    continue
                pins = self.layout.pin_nets.get(name, {})
                for pin in master.signal_pins(direction) if direction else master.pins:
                    count += 1
                    net = pins.get(pin)
                    if net and len(self.layout.nets[net]) > 1:
                        others = [f"{inst} {other}" for inst, other in self.layout.nets[net] if inst != name]
                        problems.append(f"{name} {pin} joined to {', '.join(others[:3])} on {net}")
        return problems, count

    def check_outputs(self):
        problems, count = self.open_pins(False, "OUTPUT")
        self.report("outputs", problems, f"{count - len(problems)} of {count} outputs open")

    def check_antenna(self):
        problems, count = self.open_pins(True, None)
        self.report("antenna", problems, f"{count - len(problems)} of {count} antenna pins open")

    def check_scan(self):
        problems = []
        chained = set()
        flops = 0
        for g, group in sorted(self.groups.items()):
            for name in self.spare_names(group):
                master = self.master_of(name)
                if name in self.used or "SCD" not in master.pins:
                    continue
                flops += 1
                pins = self.layout.pin_nets.get(name, {})
                if pins.get("SCD") not in self.tie_nets(group):
                    problems.append(f"{name} SCD from {pins.get('SCD') or 'no net'}")
                    chained.add(name)
                for output in master.signal_pins("OUTPUT"):
                    net = pins.get(output)
                    loads = [inst for inst, pin in self.layout.nets.get(net, []) if pin == "SCD"]
                    if loads:
                        problems.append(f"{name} {output} drives the SCD of {', '.join(loads[:3])}")
                        chained.add(name)
        self.report("scan", problems, f"{flops - len(chained)} of {flops} flip-flops out of the scan chains")

    # grid on each row, at its edges and corners, against the groups' boxes
    def check_reach(self):
        step = round(SAMPLE_STEP * self.layout.units)
        boxes = list(self.boxes.items())
        if not boxes:
            self.report("reach", ["no placed group"], f"reach {self.reach:g} um")
            return
        worst = (-1, None, None)
        area = 0
        for x0, y0, x1, y1 in self.row_boxes:
            area += (x1 - x0) * (y1 - y0)
            xs = list(range(x0, x1, step)) + [x1]
            ys = list(range(y0, y1, step)) + [y1]
            for start in range(0, len(xs), CHUNK):
                chunk = xs[start:start + CHUNK + 1]
                near = []
                for g, box in boxes:
                    low = rect_distance2(chunk[0], y0, chunk[-1], y1, box)
                    high = max(point_distance2(x, y, box) for x in (chunk[0], chunk[-1]) for y in (y0, y1))
                    near.append((low, high, g, box))
                cut = min(high for _, high, _, _ in near)
                near = [(g, box) for low, _, g, box in near if low <= cut]
                for y in ys:
                    spans = [(g, bx0, bx1, (by0 - y if y < by0 else y - by1 if y > by1 else 0) ** 2)
                             for g, (bx0, by0, bx1, by1) in near]
                    for x in chunk:
                        best = None
                        for g, bx0, bx1, dy2 in spans:
                            dx = bx0 - x if x < bx0 else x - bx1 if x > bx1 else 0
                            distance2 = dx * dx + dy2
                            if best is None or distance2 < best[0]:
                                best = (distance2, g)
                        if best[0] > worst[0]:
                            worst = (best[0], (x, y), best[1])
        distance = self.um(math.sqrt(worst[0]))
        x, y = worst[1]
        problems = []
        if distance > self.reach:
            problems.append(f"({self.um(x):.2f}, {self.um(y):.2f}) is {distance:.1f} um from group {worst[2]}")
        figures = (f"largest distance {distance:.1f} um at ({self.um(x):.2f}, {self.um(y):.2f}) to group {worst[2]}, "
                   f"reach {self.reach:g} um, {len(self.row_boxes)} rows of {self.um(self.um(area)):.0f} um2")
        self.report("reach", problems, figures)

    def run(self):
        self.row_boxes = []
        for _, site, x, y, _, count_x, count_y, step_x, step_y in self.layout.rows:
            width, height = (round(side * self.layout.units) for side in self.sites[site])
            x, y = int(x), int(y)
            self.row_boxes.append((x, y, x + (int(count_x) - 1) * int(step_x) + width,
                                   y + (int(count_y) - 1) * int(step_y) + height))
        self.check_groups()
        self.check_runs()
        self.check_ties()
        self.check_inputs()
        self.check_outputs()
        self.check_antenna()
        self.check_scan()
        self.check_reach()
        if self.used_listed:
            unknown = sorted(name for name in self.used if name not in self.layout.components
                             or not name.startswith("spare_"))
            problems = [f"{name} is not a spare cell of the layout" for name in unknown]
            self.report("used", problems, f"{len(self.used)} named, exempt from the tie, open and scan rules")


def point_distance2(x, y, box):
    x0, y0, x1, y1 = box
    dx = x0 - x if x < x0 else x - x1 if x > x1 else 0
    dy = y0 - y if y < y0 else y - y1 if y > y1 else 0
    return dx * dx + dy * dy


def rect_distance2(x0, y0, x1, y1, box):
    bx0, by0, bx1, by1 = box
    dx = max(bx0 - x1, x0 - bx1, 0)
    dy = max(by0 - y1, y0 - by1, 0)
    return dx * dx + dy * dy


def read_used(path):
    used = set()
    with open(path) as names:
        for line in names:
            name = line.split("#")[0].strip()
            if name:
                used.add(name)
    return used


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms/ihp-sg13g2/lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--cells", required=True, help="masters of one group, in order")
    parser.add_argument("--tie", required=True, help="tie cell master")
    parser.add_argument("--reach", required=True, type=float, help="um from any row point to a group")
    parser.add_argument("--used", help="spare cells taken by a metal change, one a line")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(lef_dir, "sg13g2_tech.lef"),
                                                     os.path.join(lef_dir, "sg13g2_stdcell.lef")])
    args = parser.parse_args()

    spare_cells = args.cells.split()
    try:
        used = read_used(args.used) if args.used else None
        masters, sites = read_lef(args.lef)
        layout = read_def(args.layout)
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL {'setup':<8} {error}")
        sys.exit(1)
    setup = [f"no LEF macro for {name}" for name in sorted(set(spare_cells + [args.tie])) if name not in masters]
    if not spare_cells:
        setup.append("empty spare cell list")
    if setup:
        for problem in setup:
            print(f"FAIL {'setup':<8} {problem}")
        sys.exit(1)

    layout.problems += [f"no LEF site {site}" for site in sorted({row[1] for row in layout.rows}) if site not in sites]
    cell_masters = {master for name, (master, _) in layout.components.items()
                    if master.startswith("sg13g2_") or name.startswith("spare_")}
    layout.problems += [f"no LEF macro for {master}" for master in sorted(cell_masters - set(masters))]
    if layout.problems:
        for problem in layout.problems:
            print(f"FAIL {'def':<8} {problem}")
        print(f"not checked: {' '.join(RULES)}")
        sys.exit(1)

    check = Check(layout, masters, sites, spare_cells, args.tie, args.reach, used)
    if not check.groups:
        print(f"FAIL {'groups':<8} no spare groups among {len(layout.components)} components")
        print(f"not checked: {' '.join(RULES[1:])}")
        sys.exit(1)
    check.run()

    failed = 0
    for rule, passed, figures, problems in check.results:
        print(f"{'PASS' if passed else 'FAIL'} {rule:<8} {figures}")
        for problem in problems[:SHOWN]:
            print(f"     {problem}")
        if len(problems) > SHOWN:
            print(f"     and {len(problems) - SHOWN} more")
        failed += not passed
    print(f"spares: {len(check.results) - failed} of {len(check.results)} rules passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
