"""Picture of the placed floorplan: macros, cells coloured by unit, and pins."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# unit groups and their colours
UNITS = [
    ("ingress", ("u_ingress0", "u_ingress1"), 0x4e79a7),
    ("match table", ("u_match_table",), 0xf28e2b),
    ("payload buffer", ("u_payload_buffer",), 0xe15759),
    ("compare and merge", ("u_compare_merge",), 0x76b7b2),
    ("pacing and response links", ("u_pacing", "u_response_link0", "u_response_link1"), 0x59a14f),
    ("response buffer", ("u_response_buffer",), 0xedc948),
    ("gearbox and AXI port", ("u_gearbox", "u_axi_port"), 0xb07aa1),
    ("configuration and log", ("u_cfg_bridge", "u_cfg_regs", "u_divergence_log"), 0xff9da7),
]
OTHER_COLOUR = 0x808080
HIGHLIGHT_COLOUR = 0x00ffff
MACRO_COLOUR = 0xd0d0d0
PIN_COLOUR = 0xffffff


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    pins = []
    section = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    cells.append((words[1], words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
            elif section == "PINS":
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    pins.append((int(found.group(1)), int(found.group(2))))
    return units, die, cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--highlight", help="draw the cells whose names start so on top, and zoom to them")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the highlighted cells")
    parser.add_argument("image")
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    units, die, cells, pins = read_def(arguments.design)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    pin_layer = layout.layer(3, 0)
    other_layer = layout.layer(4, 0)
    highlight_layer = layout.layer(5, 0)
    highlighted = db.Box()
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]

    top.shapes(outline_layer).insert(db.Box(*die))
    counts = [0] * len(UNITS)
    for name, master, x, y, orientation in cells:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            continue
        if arguments.highlight and name.startswith(arguments.highlight):
            top.shapes(highlight_layer).insert(box)
            highlighted += box
            continue
        unit = name.lstrip("\\").split(".")[0]
        layer = other_layer
        for index, (label, prefixes, colour) in enumerate(UNITS):
            if unit in prefixes:
                layer = unit_layers[index]
                counts[index] += 1
                break
        top.shapes(layer).insert(box)
    pin_half = int(0.8 * units)
    for x, y in pins:
        top.shapes(pin_layer).insert(db.Box(x - pin_half, y - pin_half, x + pin_half, y + pin_half))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(layer, colour, dither):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    for layer, (label, prefixes, colour) in zip(unit_layers, UNITS):
        show(layer, colour, 0)
    show(other_layer, OTHER_COLOUR, 0)
    show(macro_layer, MACRO_COLOUR, 1)
    show(pin_layer, PIN_COLOUR, 0)
    show(outline_layer, 0xffffff, 1)
    show(highlight_layer, HIGHLIGHT_COLOUR, 0)
    view.max_hier()
    if arguments.highlight:
        if highlighted.empty():
            raise SystemExit("no cell starts with %s" % arguments.highlight)
        margin = int(arguments.margin * units)
        area = highlighted.enlarged(margin, margin) & db.Box(*die)
        view.zoom_box(db.DBox(area.left / units, area.bottom / units, area.right / units, area.top / units))
        height = int(arguments.width * area.height() / area.width()) + 8
        print("highlighted: %d cells in %.1f x %.1f um" % (top.shapes(highlight_layer).size(), area.width() / units, area.height() / units))
    else:
        view.zoom_fit()
        height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0])) + 8
    view.save_image(arguments.image, arguments.width, height)
    for (label, prefixes, colour), count in zip(UNITS, counts):
        print("#%06x %s: %d cells" % (colour, label, count))


if __name__ == "__main__":
    main()
