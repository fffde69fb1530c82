import argparse
import re
import sys

HOLD_NAME = re.compile(r"^hold(_sram)?[0-9_]*$")


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, None]
                elif name and words[0] == "CLASS":
                    masters[name][1] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_components(path, masters):
    cells = {}
    expected = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if expected is None:
                if line.startswith("COMPONENTS"):
                    expected = int(line.split()[1])
                    count = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            count += 1
            name, master = words[1].replace("\\", ""), words[2]
            if master not in masters:
                sys.exit(f"{path}: no LEF for {master}")
            if masters[master][1] in ("CORE SPACER", "CORE WELLTAP"):
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            cells[name] = (master, place.groups()[1:] if place else None)
    if expected is None or count != expected:
        sys.exit(f"{path}: COMPONENTS not read ({count if expected else 0} of {expected})")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--metal-only", action="store_true", help="no cell may be added, removed, resized or moved")
    parser.add_argument("--hold", type=float, required=True)
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    start = read_components(args.start, masters)
    final = read_components(args.final, masters)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][0] == final[name][0] and start[name][1] != final[name][1])

    with open(args.list, "w") as out:
        out.write(f"{'change':8} {'instance':48} {'cell':28} was\n")
        for name in added:
            out.write(f"{'added':8} {name:48} {final[name][0]:28} -\n")
        for name in resized:
            out.write(f"{'resized':8} {name:48} {final[name][0]:28} {start[name][0]}\n")
        for name in moved:
            out.write(f"{'moved':8} {name:48} {final[name][0]:28} {start[name][0]}\n")
        for name in removed:
            out.write(f"{'removed':8} {name:48} {'-':28} {start[name][0]}\n")
    with open(args.list) as listing:
        print(listing.read(), end="")

    changed = len(added) + len(resized) + len(moved) + len(removed)
    share = 100.0 * changed / len(start)
    print(f"instances: {len(start)} in the start, {len(final)} in the final layout (fill and tap cells not counted)")
    print(f"changed: {len(added)} added, {len(resized)} resized, {len(moved)} moved, {len(removed)} removed; "
          f"{changed} = {share:.3f} % of the start (limit {args.share:g} %)")

    cell_area = hold_area = 0.0
    holds = 0
    for name, (master, _) in final.items():
        area, kind = masters[master]
        if kind is None or kind.startswith("BLOCK"):
            continue
        cell_area += area
        if HOLD_NAME.match(name):
            hold_area += area
            holds += 1
    hold_share = 100.0 * hold_area / cell_area if cell_area else 100.0
    print(f"hold buffers: {holds}, {hold_area:.1f} um2 of {cell_area:.1f} um2 cell area "
          f"({hold_share:.2f} %, limit {args.hold:g} %)")

    failed = []
    if (share > 0) if args.metal_only else (share >= args.share):
        failed.append(f"the ECO changes {share:.3f} % of the instances")
    if hold_share >= args.hold:
        failed.append(f"hold buffers take {hold_share:.2f} % of the cell area")
    if failed:
        sys.exit("FAIL: " + "; ".join(failed))
    print("PASS")


if __name__ == "__main__":
    main()
