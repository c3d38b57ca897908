#!/usr/bin/env python3
# =============================================================================
# readme_picture.py  -  unit floorplan picture of a layout
# =============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Units and colours
# -----------------------------------------------------------------------------
# Cells are sorted into units by the prefix of their flat instance name. The
# first matching rule wins.
UNITS = [
    ("Front ends",        "#4e79a7", [r"g_die\[\d+\]\.u_front_end\."]),
    ("Reference buffer",  "#f28e2b", [r"u_ref_buffer\.", r"u_slot_table\."]),
    ("Compare",           "#59a14f", [r"g_track\[\d+\]\."]),
    ("Syndrome engines",  "#e15759", [r"g_(shared|single)_engine\[\d+\]\."]),
    ("Locator",           "#b07aa1", [r"u_locator\.", r"g_half\[\d+\]\."]),
    ("Grader and queue",  "#edc948", [r"u_grader\.", r"u_record_queue\."]),
    ("Ring and control",  "#76b7b2", [r"u_ring_", r"u_core_regs\.", r"u_core_reset_sync\.",
                                      r"g_die\[\d+\]\.u_domain_ctrl\."]),
]
CLOCK_BUFFER_COLOUR = "#c9c9c9"
SRAM_FILL           = "#e0e0e0"
FRAME_COLOUR        = "#202020"
TRUNK_COLOUR        = "#000000"
TREE_COLOUR         = "#303030"
TEXT_COLOUR         = "#000000"
BACKGROUND          = "#ffffff"

# Nets wider than this carry control (reset, scan enable, selects) to many
# units and would blur them together.
MAX_UNIT_FANOUT = 32

# The trunk is every clk_core net that reaches at least TRUNK_SHARE of the
# clock sinks: the placed H and the first fan-out at its taps. The upper tree
# down to TREE_SHARE is drawn thin, and the leaf levels not at all.
TRUNK_SHARE = 0.15
TREE_SHARE  = 0.04

SKIPPED_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
TREE_MASTERS    = re.compile(r"sg13g2_(buf|inv|mux2|slgcp|lgcp|dlygate)")
TREE_BUFFERS    = re.compile(r"sg13g2_(buf|inv)")

# Sizes in um, for a die of about 2,855 um at about 5 um a pixel
TRUNK_WIDTH     = 16.0
TRUNK_MARK      = 30.0
TREE_WIDTH      = 5.0
TREE_MARK       = 14.0
PICTURE_MARGIN  = 20.0
LEGEND_COLUMNS  = 4
LEGEND_ROW      = 75.0
LEGEND_SWATCH   = 45.0
OVERSAMPLING    = 3

VIEW_CONFIG = {
    "background-color": BACKGROUND,
    "grid-visible":     "false",
    "grid-show-ruler":  "false",
    "text-visible":     "true",
    "text-color":       TEXT_COLOUR,
    "text-font":        "0",
}


def fail(message):
    sys.exit(f"readme_picture.py: {message}")


def plain(name):
    return name.replace("\\", "")


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# -----------------------------------------------------------------------------
# LEF macros
# -----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        found = 0
        with open_input(path, "LEF") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "subclass": "", "outputs": set()}
                    macros[words[1]] = macro
                    found += 1
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                    macro["subclass"] = words[2] if len(words) > 2 else ""
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
        if not found:
            fail(f"no MACRO in the LEF {path}")
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            fail(f"the LEF macro {name} has no SIZE or CLASS")
    return macros


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
def def_statements(path, sections):
    """Yields (section, tokens) for every statement of the given sections."""
    statement = []
    section = None
    with open_input(path, "DEF") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections or words[0] in ("UNITS", "DIEAREA"):
                    if words[0] in sections:
                        section = words[0]
                    else:
                        yield words[0], words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] == "-":
                    yield section, statement
                statement = []


def read_def(path, macros):
    design = {"cells": {}, "pins": {}, "nets": {}, "clock_nets": set()}
    scale = None
    for section, tokens in def_statements(path, ("COMPONENTS", "PINS", "NETS")):
        if section == "UNITS":
            scale = float(tokens[3])
        elif section == "DIEAREA":
            numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
            design["die"] = [value / scale for value in numbers[:4]]
        elif section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            if master not in macros:
                fail(f"no LEF macro {master} for the instance {plain(name)}")
            for status in ("PLACED", "FIXED", "FIRM"):
                if status in tokens:
                    at = tokens.index(status)
                    design["cells"][name] = (master, int(tokens[at + 2]) / scale,
                                             int(tokens[at + 3]) / scale, tokens[at + 5])
                    break
        elif section == "PINS":
            for status in ("PLACED", "FIXED"):
                if status in tokens:
                    at = tokens.index(status)
                    design["pins"][tokens[1]] = (int(tokens[at + 2]) / scale, int(tokens[at + 3]) / scale)
                    break
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                instance = tokens[index + 1]
                if instance != "PIN" and instance not in design["cells"]:
                    fail(f"the net {plain(tokens[1])} connects {plain(instance)}, which is not a placed component")
                connections.append((instance, tokens[index + 2]))
                index = tokens.index(")", index) + 1
            design["nets"][tokens[1]] = connections
            if "CLOCK" in tokens[index:index + 8]:
                design["clock_nets"].add(tokens[1])

    if scale is None or "die" not in design:
        fail(f"no UNITS or DIEAREA in {path}")
    if not design["cells"] or not design["nets"]:
        fail(f"no placed components or no nets in {path}")
    design["scale"] = scale
    return design


def route_segments(tokens, scale):
    """Wire segments in um of the routing of one DEF net."""
    segments = []
    index = next((at for at, token in enumerate(tokens)
                  if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[at - 1] == "+"), len(tokens))
    previous = None
    jump = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            previous = None
        elif token == "RECT":
            index += 6
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            index += 2
        elif token == "VIRTUAL":
            jump = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0]) / scale
            y = previous[1] if values[1] == "*" else int(values[1]) / scale
            if previous is not None and not jump and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
            jump = False
            index = close + 1
        else:
            index += 1
    return segments


def read_routes(path, nets, scale):
    """Routed segments of the named nets, from a second pass over the DEF."""
    routes = {}
    for section, tokens in def_statements(path, ("NETS",)):
        if section == "NETS" and tokens[1] in nets:
            routes[tokens[1]] = route_segments(tokens, scale)
    return routes


def cell_box(cell, macros):
    master, x, y, orient = cell
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def cell_centre(cell, macros):
    x1, y1, x2, y2 = cell_box(cell, macros)
    return (x1 + x2) / 2, (y1 + y2) / 2


# -----------------------------------------------------------------------------
# Units of the cells
# -----------------------------------------------------------------------------
def assign_units(design, logic, excluded_nets):
    patterns = [(unit, re.compile("|".join(rules))) for unit, (_, _, rules) in enumerate(UNITS)]
    unit_of = {}
    for name in logic:
        flat = plain(name)
        for unit, pattern in patterns:
            if pattern.match(flat):
                unit_of[name] = unit
                break
    by_name = len(unit_of)

    # Synthesis left most gates, the repair buffers and the inferred clock
    # gates without the hierarchy in their names. Each takes the unit of most
    # of its neighbours on small signal nets, spreading one ring at a time out
    # from the named registers.
    neighbours = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        if net in excluded_nets or len(connections) > MAX_UNIT_FANOUT:
            continue
        members = [instance for instance, _ in connections if instance in logic]
        for instance in members:
            neighbours[instance].extend(member for member in members if member != instance)

    while True:
        votes = {}
        for name in logic:
            if name in unit_of:
                continue
            count = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if count:
                votes[name] = count.most_common(1)[0][0]
        if not votes:
            break
        unit_of.update(votes)
    return unit_of, by_name


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
def clock_tree(design, macros, port):
    """Tree cells and nets below a clock port, with the sinks under each net."""
    if port not in design["nets"]:
        fail(f"no net named after the port {port}")
    drives = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance != "PIN" and pin in macros[design["cells"][instance][0]]["outputs"]:
                drives[instance] = net
                driver[net] = instance

    cells, nets, below = [], [], {}

    def walk(net):
        nets.append(net)
        sinks = 0
        for instance, pin in design["nets"][net]:
            if instance == "PIN" or instance == driver.get(net):
                continue
            if TREE_MASTERS.match(design["cells"][instance][0]) and instance in drives \
                    and instance not in cells:
                cells.append(instance)
                sinks += walk(drives[instance])
            else:
                sinks += 1
        below[net] = sinks
        return sinks

    walk(port)
    return cells, nets, below, driver


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def add_layer(view, layout, number, fill, frame=None, pattern=0, width=1):
    index = layout.layer(number, 0)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(fill.lstrip("#"), 16)
    node.frame_color = int((frame or fill).lstrip("#"), 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return index


def wire(start, end, width):
    return db.DPath([db.DPoint(*start), db.DPoint(*end)], width, width / 2, width / 2)


def draw_net(shapes, design, macros, routes, net, tree_cells, width):
    # A net without routing, as in a layout before the router, is drawn as
    # straight lines from its driver to the tree cells it feeds.
    if routes.get(net):
        for start, end in routes[net]:
            shapes.insert(wire(start, end, width))
        return
    source = design["driver"].get(net)
    start = cell_centre(design["cells"][source], macros) if source else design["pins"].get(net)
    if start is None:
        return
    for instance, _ in design["nets"][net]:
        if instance in tree_cells and instance != source:
            shapes.insert(wire(start, cell_centre(design["cells"][instance], macros), width))


def draw_marks(shapes, design, macros, names, size):
    for name in names:
        x, y = cell_centre(design["cells"][name], macros)
        shapes.insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def centred_text(label, x, y):
    text = db.DText(label, db.DTrans(db.DVector(x, y)))
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    return text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Picture of a placed or routed DEF with the cells "
                                                 "coloured by unit, the SRAMs and the clk_core trunk.")
    parser.add_argument("--def", dest="def_file",
                        default=os.environ.get("README_PICTURE_DEF", "build/flow/signoff/results/6_final.def"),
                        help="layout (README_PICTURE_DEF)")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeated (README_PICTURE_LEFS, default the platform's cell and SRAM LEF)")
    parser.add_argument("--out", default=os.environ.get("README_PICTURE_PNG", "build/readme/layout.png"),
                        help="PNG file (README_PICTURE_PNG)")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    arguments = parser.parse_args()
    lefs = arguments.lef or os.environ.get("README_PICTURE_LEFS", "").split()
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set, so give the LEF files with --lef or README_PICTURE_LEFS")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        lefs = [os.path.join(platform, "sg13g2_stdcell.lef"),
                os.path.join(platform, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]

    macros = read_lefs(lefs)
    design = read_def(arguments.def_file, macros)

    # Cells by kind
    srams, logic = [], {}
    for name, cell in design["cells"].items():
        master = macros[cell[0]]
        if master["class"] == "BLOCK":
            srams.append(name)
        elif master["subclass"] not in SKIPPED_CLASSES:
            logic[name] = cell
    if not srams:
        fail(f"no SRAM in {arguments.def_file}")

    # clk_core trunk and upper tree
    tree_cells, tree_nets, below, design["driver"] = clock_tree(design, macros, "clk_core")
    buffers = {name for name in tree_cells if TREE_BUFFERS.match(design["cells"][name][0])}
    if not buffers:
        fail(f"no clk_core tree buffer in {arguments.def_file}")
    sinks = below["clk_core"]
    trunk_nets = [net for net in tree_nets if below[net] >= TRUNK_SHARE * sinks]
    upper_nets = [net for net in tree_nets if TREE_SHARE * sinks <= below[net] < TRUNK_SHARE * sinks]
    trunk_buffers = [design["driver"][net] for net in trunk_nets if design["driver"].get(net) in buffers]
    upper_buffers = [design["driver"][net] for net in upper_nets if design["driver"].get(net) in buffers]
    routes = read_routes(arguments.def_file, set(trunk_nets + upper_nets), design["scale"])
    routed = sum(1 for net in trunk_nets + upper_nets if routes.get(net))
    print(f"clk_core: {sinks} sinks, {len(buffers)} tree buffers, {len(trunk_buffers)} in the trunk and "
          f"{len(upper_buffers)} in the upper tree, {routed} of {len(trunk_nets) + len(upper_nets)} nets routed")

    unit_of, by_name = assign_units(design, logic, design["clock_nets"] | set(tree_nets))
    print(f"{len(logic)} cells: {by_name} by name, {len(unit_of) - by_name} by connectivity, "
          f"{len(logic) - len(unit_of)} clock buffers and others")
    for unit, (label, fill, _) in enumerate(UNITS):
        print(f"  {label:18s} {fill}  {sum(1 for value in unit_of.values() if value == unit):7d}")

    # Layers, drawn in this order
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    for key, value in VIEW_CONFIG.items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    unit_layers  = [add_layer(view, layout, 1 + unit, fill) for unit, (_, fill, _) in enumerate(UNITS)]
    buffer_layer = add_layer(view, layout, 20, CLOCK_BUFFER_COLOUR)
    sram_layer   = add_layer(view, layout, 30, SRAM_FILL, FRAME_COLOUR, 0, 2)
    die_layer    = add_layer(view, layout, 31, BACKGROUND, FRAME_COLOUR, 1, 1)
    tree_layer   = add_layer(view, layout, 40, TREE_COLOUR)
    trunk_layer  = add_layer(view, layout, 41, TRUNK_COLOUR)
    mark_layer   = add_layer(view, layout, 42, BACKGROUND, TRUNK_COLOUR, 0, 2)
    text_layer   = add_layer(view, layout, 50, TEXT_COLOUR)

    # Cells and SRAMs
    for name, cell in logic.items():
        layer = unit_layers[unit_of[name]] if name in unit_of else buffer_layer
        top.shapes(layer).insert(db.DBox(*cell_box(cell, macros)))
    for name in srams:
        x1, y1, x2, y2 = cell_box(design["cells"][name], macros)
        top.shapes(sram_layer).insert(db.DBox(x1, y1, x2, y2))
        bank = re.search(r"g_bank\[(\d+)\]", plain(name))
        top.shapes(text_layer).insert(centred_text(f"bank {bank.group(1)}" if bank else plain(name),
                                                   (x1 + x2) / 2, (y1 + y2) / 2))
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    top.shapes(die_layer).insert(db.DBox(die_x1, die_y1, die_x2, die_y2))

    # Clock
    tree_set = set(tree_cells)
    for net in upper_nets:
        draw_net(top.shapes(tree_layer), design, macros, routes, net, tree_set, TREE_WIDTH)
    draw_marks(top.shapes(tree_layer), design, macros, upper_buffers, TREE_MARK)
    for net in trunk_nets:
        draw_net(top.shapes(trunk_layer), design, macros, routes, net, tree_set, TRUNK_WIDTH)
    draw_marks(top.shapes(mark_layer), design, macros, trunk_buffers, TRUNK_MARK)

    # Legend
    entries = [(label, unit_layers[unit], "box") for unit, (label, _, _) in enumerate(UNITS)]
    entries += [("Clock buffers", buffer_layer, "box"), ("SRAM", sram_layer, "box"),
                ("clk_core trunk", trunk_layer, TRUNK_WIDTH), ("clk_core tree", tree_layer, TREE_WIDTH),
                ("Trunk buffer", mark_layer, "mark")]
    pitch = (die_x2 - die_x1) / LEGEND_COLUMNS
    for index, (label, layer, swatch) in enumerate(entries):
        left = die_x1 + (index % LEGEND_COLUMNS) * pitch
        bottom = die_y1 - LEGEND_ROW * (1 + index // LEGEND_COLUMNS)
        middle = bottom + LEGEND_SWATCH / 2
        if swatch == "box":
            top.shapes(layer).insert(db.DBox(left, bottom, left + LEGEND_SWATCH, bottom + LEGEND_SWATCH))
        elif swatch == "mark":
            centre = left + LEGEND_SWATCH / 2
            top.shapes(layer).insert(db.DBox(centre - TRUNK_MARK / 2, middle - TRUNK_MARK / 2,
                                             centre + TRUNK_MARK / 2, middle + TRUNK_MARK / 2))
        else:
            top.shapes(layer).insert(wire((left, middle), (left + LEGEND_SWATCH, middle), swatch))
        text = db.DText(label, db.DTrans(db.DVector(left + 1.5 * LEGEND_SWATCH, middle)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    # Picture
    view.max_hier()
    target = top.dbbox().enlarged(PICTURE_MARGIN, PICTURE_MARGIN)
    height = round(arguments.width * target.height() / target.width())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, OVERSAMPLING, 0, target, False)
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        fail(f"no picture written to {arguments.out}")
    print(f"{arguments.out}: {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
