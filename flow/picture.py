import os
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = [
    ("u_fetch.u_bank0.", "program bank 0"),
    ("u_fetch.u_bank1.", "program bank 1"),
    ("u_lsu.u_count.", "nonzero counts"),
    ("u_lsu.u_param.", "parameters"),
    ("u_fifo.", "bitstream FIFO"),
    ("u_coef_asm.g_bank[0].", "coefficients 0"),
    ("u_coef_asm.g_bank[1].", "coefficients 1"),
]
KEEPOUT = [float(value) for value in os.environ.get("KEEPOUT", "").split()]
if len(KEEPOUT) not in (0, 4):
    sys.exit(f"KEEPOUT is neither empty nor a box: {KEEPOUT}")
WIDTH = int(os.environ.get("PICTURE_WIDTH", "360"))
TEXT_HEIGHT = 34.0

ROUTING = {"Metal4": 0x2f64c8, "Metal5": 0xc83c3c}
MACRO_LAYER = db.LayerInfo(200, 0, "macro")
KEEPOUT_LAYER = db.LayerInfo(201, 0, "keepout")
DIE_LAYER = db.LayerInfo(202, 0, "die")
LABEL_LAYER = db.LayerInfo(203, 0, "label")
CELL_LAYER = db.LayerInfo(204, 0, "cells")
SPARE_LAYER = db.LayerInfo(205, 0, "spares")


def read_layout():
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    config.read_lef_with_def = False
    # supply wiring on a datatype of its own, which is not drawn: the
    # TopMetal1 straps would hide the macros and the cells
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 100
    layout = db.Layout()
    layout.read(os.environ["PICTURE_DEF"], options)
    return layout


def label(layout, top, text, center):
    region = db.TextGenerator.default_generator().text(text, layout.dbu)
    box = region.bbox()
    scale = TEXT_HEIGHT / (box.height() * layout.dbu)
    region.transform(db.ICplxTrans(scale, 0, False, 0, 0))
    box = region.bbox()
    center = center.to_itype(layout.dbu)
    region.move(center.x - box.center().x, center.y - box.center().y)
    top.shapes(layout.layer(LABEL_LAYER)).insert(region)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, sizes):
    components = {}
    die = None
    units = 1000.0
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = db.DBox(*(int(words[index]) / units for index in (2, 3, 6, 7)))
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and "(" in words:
                at = words.index("(")
                x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
                width, height = sizes[words[2]]
                if words[at + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components[words[1].replace("\\", "")] = (words[2], db.DBox(x, y, x + width, y + height))
    if not components or die is None or sum(1 for master, box in components.values() if master.startswith("RM_")) != len(MACROS):
        sys.exit(f"{path}: no die area or no placed components")
    return die, components


def main():
    lefs = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    die, components = read_components(os.environ["PICTURE_DEF"], read_sizes(lefs[1:]))
    layout = read_layout()
    top = layout.top_cell()
    top.clear_insts()

    # cells and macros from the DEF, without fill; routing as read, without vias
    cells = top.shapes(layout.layer(CELL_LAYER))
    macros = top.shapes(layout.layer(MACRO_LAYER))
    for master, box in components.values():
        if master.startswith("RM_IHPSG13"):
            macros.insert(box)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.insert(box)

    # spare groups, drawn larger than they are so that they show at this scale
    groups = {}
    for name, (master, box) in components.items():
        if name.startswith("spare_"):
            group = name.split("_")[1]
            groups[group] = groups[group] + box if group in groups else box
    spares = top.shapes(layout.layer(SPARE_LAYER))
    for box in groups.values():
        spares.insert(box.enlarged(4.0, 10.0))

    for prefix, text in MACROS:
        matches = [box for name, (master, box) in components.items() if name.startswith(prefix) and master.startswith("RM_")]
        if len(matches) != 1:
            sys.exit(f"macro {prefix}*: {len(matches)} matches")
        label(layout, top, text, matches[0].center())

    top.shapes(layout.layer(DIE_LAYER)).insert(die)
    # an outline without a keep-out (KEEPOUT empty) draws none
    if KEEPOUT:
        keepout = db.DBox(*KEEPOUT)
        top.shapes(layout.layer(KEEPOUT_LAYER)).insert(keepout)
        label(layout, top, "keep-out", keepout.center())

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

    show(CELL_LAYER, 0xc4c4c4, dither=0, width=0)
    for name, color in ROUTING.items():
        info = next(layout.get_info(index) for index in layout.layer_indexes()
                    if layout.get_info(index).name == name and layout.get_info(index).datatype == 0)
        show(info, color, dither=2, width=0)
    show(SPARE_LAYER, 0x1b8a3a, frame=0x0b4a1a, dither=0, width=1)
    show(KEEPOUT_LAYER, 0xffe9c4, frame=0x8a6d3b, dither=0, width=2)
    show(MACRO_LAYER, 0xe4eaf2, frame=0x202020, dither=0, width=2)
    show(DIE_LAYER, 0x000000, frame=0x000000, dither=1, width=2)
    show(LABEL_LAYER, 0x000000, dither=0)

    area = die.enlarged(8.0, 8.0)
    height = int(round(WIDTH * area.height() / area.width()))
    view.zoom_box(area)
    view.save_image_with_options(os.environ["PICTURE_PNG"], WIDTH, height, 0, 3, 0, area, False)


if __name__ == "__main__":
    main()
