#!/usr/bin/env python3
"""Wire demand of a global route across cuts of the floorplan, and its map.

usage: route_demand.py --def PLACED_DEF --guide ROUTE_GUIDE --congestion REPORT
           [--cut NAME X1 Y1 X2 Y2]... [--png MAP] > REPORT

A cut is a vertical or a horizontal line (um). Its demand is the number of
guide segments on the layers that run across it, and its capacity the
tracks along it less the global router's adjustment (ROUTE_ADJUST).
"""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

ACROSS = {"Metal2": "x", "Metal3": "y", "Metal4": "x", "Metal5": "y"}
PITCH = {"x": 0.48, "y": 0.42}
GCELL = 7.2
BANDS = [(0.5, 0xfff3b0), (0.7, 0xffc766), (0.85, 0xff8040), (1.0, 0xb01010)]
BAND_LAYERS = [db.LayerInfo(210 + index, 0) for index in range(len(BANDS))]
EDGE_LAYER = db.LayerInfo(220, 0)
CUT_LAYER = db.LayerInfo(221, 0)


def read_guides(path, units):
    segments = []
    with open(path) as guide:
        for line in guide:
            words = line.split()
            if len(words) == 5 and words[4] in ACROSS:
                x1, y1, x2, y2 = (int(word) / units for word in words[:4])
                segments.append((words[4], x1, y1, x2, y2))
    if not segments:
        sys.exit(f"{path}: no guide segments on {', '.join(ACROSS)}")
    return segments


def def_units(path):
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
    sys.exit(f"{path}: no UNITS line")


def congested_edges(path):
    with open(path) as report:
        text = report.read()
    edges = []
    for match in re.finditer(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", text):
        edges.append(tuple(float(value) for value in match.groups()))
    if len(edges) != len(re.findall(r"^violation type:", text, re.M)):
        sys.exit(f"{path}: a congested edge without its box")
    return edges


def cut_demand(segments, adjust, x1, y1, x2, y2):
    vertical = x1 == x2
    if not vertical and y1 != y2:
        sys.exit(f"cut {x1} {y1} {x2} {y2} is neither vertical nor horizontal")
    # the gcell edge nearest the cut, which single-gcell boxes do not cross
    if vertical:
        x1 = x2 = round(x1 / GCELL) * GCELL
    else:
        y1 = y2 = round(y1 / GCELL) * GCELL
    rows = {}
    for layer, direction in ACROSS.items():
        # routes that cross a vertical cut run along x on layers whose tracks lie across y
        if (direction == "y") != vertical:
            continue
        length = (y2 - y1) if vertical else (x2 - x1)
        capacity = length / PITCH[direction] * (1 - adjust.get(layer, 0.0))
        demand = 0
        for name, sx1, sy1, sx2, sy2 in segments:
            if name != layer:
                continue
            if vertical and sx1 < x1 - 0.001 and sx2 > x1 + 0.001 and y1 <= (sy1 + sy2) / 2 <= y2:
                demand += 1
            elif not vertical and sy1 < y1 - 0.001 and sy2 > y1 + 0.001 and x1 <= (sx1 + sx2) / 2 <= x2:
                demand += 1
        rows[layer] = (demand, capacity)
    return rows


def gcell_usage(segments, adjust, die):
    columns = int(die.width() / GCELL) + 1
    rows = int(die.height() / GCELL) + 1
    usage = {"x": {}, "y": {}}
    for layer, x1, y1, x2, y2 in segments:
        direction = ACROSS[layer]
        # a segment over k gcells uses the k - 1 edges between them
        if direction == "y" and x2 - x1 > GCELL * 1.5:
            for column in range(round(x1 / GCELL), round(x2 / GCELL) - 1):
                key = (column, int((y1 + y2) / 2 / GCELL))
                usage["y"][key] = usage["y"].get(key, 0) + 1
        elif direction == "x" and y2 - y1 > GCELL * 1.5:
            for row in range(round(y1 / GCELL), round(y2 / GCELL) - 1):
                key = (int((x1 + x2) / 2 / GCELL), row)
                usage["x"][key] = usage["x"].get(key, 0) + 1
    capacity = {direction: sum(GCELL / PITCH[direction] * (1 - adjust.get(layer, 0.0))
                               for layer, across in ACROSS.items() if across == direction)
                for direction in ("x", "y")}
    ratio = {}
    for direction in ("x", "y"):
        for key, count in usage[direction].items():
            ratio[key] = max(ratio.get(key, 0.0), count / capacity[direction])
    return ratio, columns, rows


def draw(path, die, components, keepout, ratio, edges, cuts, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    for (column, row), value in ratio.items():
        band = None
        for index, (low, color) in enumerate(BANDS):
            if value >= low:
                band = index
        if band is not None:
            top.shapes(layout.layer(BAND_LAYERS[band])).insert(
                db.DBox(column * GCELL, row * GCELL, (column + 1) * GCELL, (row + 1) * GCELL))
    for master, box in components.values():
        if master.startswith("RM_"):
            top.shapes(layout.layer(picture.MACRO_LAYER)).insert(box)
    for x1, y1, x2, y2 in edges:
        top.shapes(layout.layer(EDGE_LAYER)).insert(db.DBox(x1, y1, x2, y2).enlarged(6.0, 6.0))
    for name, x1, y1, x2, y2 in cuts:
        top.shapes(layout.layer(CUT_LAYER)).insert(db.DBox(x1, y1, x2, y2).enlarged(3.0, 3.0))
    top.shapes(layout.layer(picture.DIE_LAYER)).insert(die)
    if keepout:
        top.shapes(layout.layer(picture.KEEPOUT_LAYER)).insert(db.DBox(*keepout))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()

    def show(info, fill, frame=None, dither=0, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for info, (low, color) in zip(BAND_LAYERS, BANDS):
        show(info, color, width=0)
    show(picture.KEEPOUT_LAYER, 0xffe9c4, frame=0x8a6d3b, width=2)
    show(picture.MACRO_LAYER, 0xe4eaf2, frame=0x202020, width=2)
    show(CUT_LAYER, 0x2f64c8, width=0)
    show(EDGE_LAYER, 0x000000, width=0)
    show(picture.DIE_LAYER, 0x000000, frame=0x000000, dither=1, width=2)
    area = die.enlarged(8.0, 8.0)
    height = int(round(width * area.height() / area.width()))
    view.zoom_box(area)
    view.save_image_with_options(path, width, height, 0, 3, 0, area, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--cut", nargs=5, action="append", default=[], metavar=("NAME", "X1", "Y1", "X2", "Y2"))
    parser.add_argument("--png")
    parser.add_argument("--width", type=int, default=400)
    arguments = parser.parse_args()

    words = os.environ.get("ROUTE_ADJUST", "").split()
    adjust = {layer: float(share) for layer, share in zip(words[::2], words[1::2])}
    keepout = [float(value) for value in os.environ.get("KEEPOUT", "").split()]
    lefs = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    die, components = picture.read_components(arguments.def_file, picture.read_sizes(lefs))
    segments = read_guides(arguments.guide, def_units(arguments.def_file))
    edges = congested_edges(arguments.congestion) if os.path.exists(arguments.congestion) else []
    cuts = [(name, *(float(value) for value in values)) for name, *values in arguments.cut]

    print(f"congested gcell edges: {len(edges)}")
    for x1, y1, x2, y2 in edges:
        print(f"  edge at ({(x1 + x2) / 2:.1f}, {(y1 + y2) / 2:.1f})")
    print(f"{'cut':<24} {'layer':<7} {'demand':>7} {'capacity':>9} {'usage':>7}")
    for name, x1, y1, x2, y2 in cuts:
        rows = cut_demand(segments, adjust, x1, y1, x2, y2)
        total_demand = sum(demand for demand, capacity in rows.values())
        total_capacity = sum(capacity for demand, capacity in rows.values())
        for layer, (demand, capacity) in rows.items():
            print(f"{name:<24} {layer:<7} {demand:>7} {capacity:>9.0f} {100 * demand / capacity:>6.1f}%")
        print(f"{name:<24} {'all':<7} {total_demand:>7} {total_capacity:>9.0f} {100 * total_demand / total_capacity:>6.1f}%"
              f"  ({total_demand / max(abs(x2 - x1), abs(y2 - y1)):.2f} a um)")

    ratio, columns, rows = gcell_usage(segments, adjust, die)
    for low, color in BANDS:
        print(f"gcells at {100 * low:.0f}% of their wire capacity or more: {sum(1 for value in ratio.values() if value >= low)}")
    if arguments.png:
        draw(arguments.png, die, components, keepout, ratio, edges, cuts, arguments.width)


if __name__ == "__main__":
    main()
