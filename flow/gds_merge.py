import argparse
import sys

import klayout.db as db


def read_def(args):
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # cells drawn from LEF give way to the kit's layouts
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            masters.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = [cell.name for cell in merged.each_cell() if cell.name in masters and cell.is_empty()]
    if empty:
        sys.exit("no layout for: " + " ".join(sorted(empty)))
    tops = [cell.name for cell in merged.top_cells()]
    if tops != [args.top]:
        sys.exit("more than one top cell: " + " ".join(tops))

    merged.write(args.out)
    print(f"wrote {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
