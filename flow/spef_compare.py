import argparse
import sys

UNITS = {"PF": 1e3, "FF": 1.0}


def fail(text):
    sys.exit(f"spef_compare: {text}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: can't read the line: {line.strip()}")


def read_nets(path):
    """Per net: grounded and coupling capacitance (fF), resistance (ohm)."""
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in UNITS:
                    fail(f"{path}: can't read the unit line: {line.strip()}")
                unit = number(fields[1], path, line) * UNITS[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1]).replace("\\", "")
                nets[net] = [0.0, 0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "map" and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                else:
                    section = None
            elif line.strip() and section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    nets[net][0] += number(fields[2], path, line) * unit
                elif len(fields) == 4:
                    nets[net][1] += number(fields[3], path, line) * unit
                else:
                    fail(f"{path}: can't read the capacitance line: {line.strip()}")
            elif line.strip() and section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: can't read the resistance line: {line.strip()}")
                nets[net][2] += number(fields[3], path, line)
    if unit is None:
        fail(f"{path}: no *C_UNIT line")
    if not nets:
        fail(f"{path}: no net")
    return nets


def totals(args):
    first = read_nets(args.first)
    second = read_nets(args.second)
    common = [net for net in first if net in second]
    if not common:
        fail("the two files share no net")
    print(f"nets {len(first)} and {len(second)}, {len(common)} in both")
    print(f"{'':<22} {'first':>12} {'second':>12} {'ratio':>8}")
    for index, label in enumerate(["grounded (fF)", "coupling (fF)", "resistance (ohm)"]):
        a = sum(first[net][index] for net in common)
        b = sum(second[net][index] for net in common)
        print(f"{label:<22} {a:12.1f} {b:12.1f} {b / a:8.4f}")
    a = sum(first[net][0] + first[net][1] for net in common)
    b = sum(second[net][0] + second[net][1] for net in common)
    print(f"{'all capacitance (fF)':<22} {a:12.1f} {b:12.1f} {b / a:8.4f}")
    for net in args.net:
        if net not in first or net not in second:
            fail(f"net {net} is not in both files")
        print(net, " ".join(f"{value:.2f}" for value in first[net]), "|",
              " ".join(f"{value:.2f}" for value in second[net]))


# Each net of the network file keeps its resistors and the places of its
# capacitors, and every capacitor is scaled so that the net's capacitance,
# grounded and coupling, equals that of the same net in the other file.
def mix(args):
    target = read_nets(args.capacitance)
    own = read_nets(args.network)
    names = {}
    section = None
    factor = 1.0
    scaled = 0
    missing = 0
    with open(args.network) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                mine = own[net][0] + own[net][1]
                if net in target and mine > 0:
                    factor = (target[net][0] + target[net][1]) / mine
                    scaled += 1
                else:
                    factor = 1.0
                    missing += 1
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                if section == "map" and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                else:
                    section = None
            elif line.strip() and section == "cap":
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    print(f"{scaled} nets scaled, {missing} kept as they were")
    if not scaled:
        fail("no net of the network file is in the capacitance file")


parser = argparse.ArgumentParser(description="Compare two extractions of one layout, net by net.")
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("totals", help="capacitance and resistance summed over the nets of both files")
command.add_argument("first")
command.add_argument("second")
command.add_argument("--net", action="append", default=[], help="also print this net")
command.set_defaults(run=totals)
command = commands.add_parser("mix", help="one file's wiring with the other's capacitance per net")
command.add_argument("network")
command.add_argument("capacitance")
command.add_argument("out")
command.set_defaults(run=mix)
args = parser.parse_args()
args.run(args)
