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
BANKS = MACROS[:2]
KEEPOUT = [float(value) for value in os.environ.get("KEEPOUT", "").split()]
if len(KEEPOUT) not in (0, 4):
    sys.exit(f"KEEPOUT is neither empty nor a box: {KEEPOUT}")
WIDTH = int(os.environ.get("PICTURE_WIDTH", "600"))
TEXT_HEIGHT = 34.0
LEFS = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0,
}
# wires are widened and markers drawn at a fixed size, in um, so that they
# stay visible at about 2.5 um a pixel
WIRE_GROWTH = 1.2
SPARE_SIZE = 12.0
PIN_SIZE = 22.0

MACRO_LAYER = db.LayerInfo(200, 0, "macro")
KEEPOUT_LAYER = db.LayerInfo(201, 0, "keepout")
DIE_LAYER = db.LayerInfo(202, 0, "die")
LABEL_LAYER = db.LayerInfo(203, 0, "label")
CELL_LAYER = db.LayerInfo(204, 0, "cells")
SPARE_LAYER = db.LayerInfo(205, 0, "spares")
WIRE_LAYER = db.LayerInfo(206, 0, "wires")
PIN_LAYER = db.LayerInfo(207, 0, "pins")


def plain(name):
    return name.replace("\\", "")


def read_changes(path):
    nets = []
    spares = []
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cut" and len(words) == 3:
                instance = words[1]
            elif words[0] == "join" and len(words) == 4:
                instance = words[2]
                if plain(words[1]) not in nets:
                    nets.append(plain(words[1]))
            else:
                sys.exit(f"{path}:{number}: neither a cut nor a join: {line.strip()}")
            if instance.startswith("spare_") and plain(instance) not in spares:
                spares.append(plain(instance))
    if not nets:
        sys.exit(f"{path}: no net in a join line")
    return nets, spares


def read_macros(paths):
    sizes = {}
    enables = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["END"] and words[1:] == [pin]:
                    pin = None
                elif pin == "A_MEN" and words[:1] == ["RECT"]:
                    if words[1] == "MASK":
                        words = words[2:]
                    box = db.DBox(*(float(word) for word in words[1:5]))
                    enables[name] = enables[name] + box if name in enables else box
    return sizes, enables


def read_def(path, sizes):
    components = {}
    nets = set()
    die = None
    units = 1000.0
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = db.DBox(*(int(words[index]) / units for index in (2, 3, 6, 7)))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "NETS" and words[:1] == ["-"]:
                nets.add(plain(words[1]))
            elif section == "COMPONENTS" and words[:1] == ["-"] and "(" in words:
                at = words.index("(")
                x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
                orientation = words[at + 4]
                width, height = sizes[words[2]]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                components[plain(words[1])] = (words[2], orientation, db.DBox(x, y, x + width, y + height))
    if not components or not nets or die is None:
        sys.exit(f"{path}: no die area, no placed components or no nets")
    return die, components, nets


def read_wires(path, nets):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.net_property_name = "net"
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_cell_outlines = False
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()

    wires = {net: db.Region() for net in nets}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name not in METALS or info.datatype != config.routing_datatype:
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is not None and plain(net) in wires:
                wires[plain(net)].insert(shape.polygon)
    return layout, wires


def label(layout, top, text, center):
    region = db.TextGenerator.default_generator().text(text, layout.dbu)
    box = region.bbox()
    scale = TEXT_HEIGHT / (box.height() * layout.dbu)
    region.transform(db.ICplxTrans(scale, 0, False, 0, 0))
    box = region.bbox()
    center = center.to_itype(layout.dbu)
    region.move(center.x - box.center().x, center.y - box.center().y)
    top.shapes(layout.layer(LABEL_LAYER)).insert(region)


def marker(center, size):
    return db.DBox(center.x - size / 2, center.y - size / 2, center.x + size / 2, center.y + size / 2)


def main():
    change_list = os.environ["CHANGE_LIST"]
    def_path = os.environ["PICTURE_DEF"]
    nets, spares = read_changes(change_list)
    sizes, enables = read_macros(LEFS[1:])
    die, components, def_nets = read_def(def_path, sizes)

    # every named net and spare must be in this layout
    absent = [net for net in nets if net not in def_nets]
    if absent:
        sys.exit(f"{change_list} names nets not in {def_path}: {', '.join(absent)}")
    absent = [spare for spare in spares if spare not in components]
    if absent:
        sys.exit(f"{change_list} names spare cells not in {def_path}: {', '.join(absent)}")

    layout, wires = read_wires(def_path, nets)
    unrouted = [net for net, region in wires.items() if region.is_empty()]
    if unrouted:
        sys.exit(f"{def_path} has no wires on {METALS[0]} to {METALS[-1]} for {', '.join(unrouted)}")
    top = layout.top_cell()
    top.clear_insts()

    # cells and macros
    cells = top.shapes(layout.layer(CELL_LAYER))
    macros = top.shapes(layout.layer(MACRO_LAYER))
    for master, orientation, box in components.values():
        if master.startswith("RM_IHPSG13"):
            macros.insert(box)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells.insert(box)

    matches = {}
    for prefix, text in MACROS:
        matches[prefix] = [name for name, (master, orientation, box) in components.items()
                           if name.startswith(prefix) and master.startswith("RM_")]
        if len(matches[prefix]) != 1:
            sys.exit(f"macro {prefix}*: {len(matches[prefix])} matches")
        label(layout, top, text, components[matches[prefix][0]][2].center())

    # the change
    growth = int(round(WIRE_GROWTH / layout.dbu))
    change = top.shapes(layout.layer(WIRE_LAYER))
    for region in wires.values():
        change.insert(region.merged().sized(growth))
    markers = top.shapes(layout.layer(SPARE_LAYER))
    for spare in spares:
        markers.insert(marker(components[spare][2].center(), SPARE_SIZE))

    # bank enable pins
    pins = top.shapes(layout.layer(PIN_LAYER))
    for prefix, text in BANKS:
        master, orientation, box = components[matches[prefix][0]]
        if master not in enables or orientation not in ORIENTATIONS:
            sys.exit(f"{text}: no A_MEN pin in {master} or orientation {orientation} not handled")
        turn = ORIENTATIONS[orientation]
        width, height = sizes[master]
        shift = db.DTrans(box.p1 - (turn * db.DBox(0, 0, width, height)).p1)
        pins.insert(marker((shift * turn * enables[master]).center(), PIN_SIZE))

    top.shapes(layout.layer(DIE_LAYER)).insert(die)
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

    # the last layer in the list is drawn on top
    show(CELL_LAYER, 0xe2e2e2, dither=0, width=0)
    show(KEEPOUT_LAYER, 0xffe9c4, frame=0x8a6d3b, dither=0, width=2)
    show(MACRO_LAYER, 0xe4eaf2, frame=0x202020, dither=0, width=2)
    show(WIRE_LAYER, 0xe0104a, dither=0, width=1)
    show(SPARE_LAYER, 0x1f4fd8, frame=0x0a1f60, dither=0, width=1)
    show(PIN_LAYER, 0xf0a000, frame=0x000000, dither=0, width=1)
    show(DIE_LAYER, 0x000000, frame=0x000000, dither=1, width=2)
    show(LABEL_LAYER, 0x000000, dither=0)

    area = die.enlarged(8.0, 8.0)
    height = int(round(WIDTH * area.height() / area.width()))
    view.zoom_box(area)
    view.save_image_with_options(os.environ["PICTURE_PNG"], WIDTH, height, 0, 3, 0, area, False)
    print(f"{os.environ['PICTURE_PNG']}: {len(nets)} nets, {len(spares)} spare cells from {change_list}")


if __name__ == "__main__":
    main()
