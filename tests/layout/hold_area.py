import re
import sys

LIMIT_PCT = 8.0
HOLD_NAME = re.compile(r"^hold(_sram)?[0-9_]*$")


def read_masters(paths):
    masters = {}
    for path in paths:
        name = kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind = words[1], None
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name] = (float(words[1]) * float(words[3]), kind)
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_components(path):
    components = []
    inside = False
    expected = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                words = line.split()
                components.append((words[1], words[2]))
    if expected is None or len(components) != expected:
        sys.exit(f"{path}: COMPONENTS not read ({len(components)} of {expected})")
    return components


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hold_area.py ROUTED.def CELLS.lef ...")
    masters = read_masters(sys.argv[2:])
    cell_area = hold_area = 0.0
    holds = 0
    for name, master in read_components(sys.argv[1]):
        if master not in masters:
            sys.exit(f"no LEF size for {master}")
        area, kind = masters[master]
        if kind is None or kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cell_area += area
        if HOLD_NAME.match(name.replace("\\", "")):
            hold_area += area
            holds += 1
    if cell_area == 0:
        sys.exit("no standard cells found")
    share = 100.0 * hold_area / cell_area
    print(f"hold buffers: {holds}, {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area ({share:.2f} %, limit {LIMIT_PCT} %)")
    if share >= LIMIT_PCT:
        sys.exit("FAIL: hold buffers over the area limit")
    print("PASS")


if __name__ == "__main__":
    main()
