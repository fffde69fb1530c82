import sys

import klayout.db as db

TOPMETAL2 = 134


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: no_topmetal2.py LAYOUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{sys.argv[1]}: {len(tops)} top cells")
    top = tops[0]
    if top.bbox().empty():
        sys.exit(f"{sys.argv[1]}: empty top cell")
    found = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != TOPMETAL2:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            found += 1
            if found <= 5:
                print(f"TopMetal2 shape in {shapes.cell().name}: {shapes.shape().bbox().transformed(shapes.trans())}")
            shapes.next()
    print(f"TopMetal2 shapes in {top.name}: {found}")
    if found:
        sys.exit("FAIL: the block draws on TopMetal2")
    print("PASS")


if __name__ == "__main__":
    main()
