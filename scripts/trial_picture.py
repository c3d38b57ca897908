#!/usr/bin/env python3
# =============================================================================
# trial_picture.py  -  layout picture with failing endpoints marked
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import readme_picture as base  # noqa: E402

ENDPOINT_COLOUR = "#d62728"
PATH_COLOUR     = "#000000"
ENDPOINT_MARK   = 12.0
PATH_WIDTH      = 6.0
START_MARK      = 24.0
LABELLED_PATHS  = 5


def fail(message):
    sys.exit(f"trial_picture.py: {message}")


def read_marks(path):
    endpoints, paths = [], []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the marks {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "endpoint" and len(words) == 5:
                endpoints.append((float(words[2]), float(words[3]), float(words[4])))
            elif words[0] == "path" and len(words) >= 3:
                paths.append((int(words[1]), words[2:]))
            else:
                fail(f"unread line {number} of {path}: {line.strip()}")
    if not paths:
        fail(f"no path in {path}")
    return endpoints, paths


def main():
    parser = argparse.ArgumentParser(description="Layout picture with the units, the failing setup endpoints "
                                                 "and the worst paths of a trial report.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--paths", required=True, help="marks.txt of scripts/trial_report.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
    macros = base.read_lefs([os.path.join(platform, "sg13g2_stdcell.lef"),
                             os.path.join(platform, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")])
    design = base.read_def(arguments.def_file, macros)
    endpoints, paths = read_marks(arguments.paths)
    by_plain = {base.plain(name): name for name in design["cells"]}

    srams, logic = [], {}
    for name, cell in design["cells"].items():
        master = macros[cell[0]]
        if master["class"] == "BLOCK":
            srams.append(name)
        elif master["subclass"] not in base.SKIPPED_CLASSES:
            logic[name] = cell
    if not srams:
        fail(f"no SRAM in {arguments.def_file}")
    tree_cells, tree_nets, _, design["driver"] = base.clock_tree(design, macros, "clk_core")
    unit_of, _ = base.assign_units(design, logic, design["clock_nets"] | set(tree_nets))

    # Layers
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    for key, value in base.VIEW_CONFIG.items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    unit_layers    = [base.add_layer(view, layout, 1 + unit, fill) for unit, (_, fill, _) in enumerate(base.UNITS)]
    buffer_layer   = base.add_layer(view, layout, 20, base.CLOCK_BUFFER_COLOUR)
    sram_layer     = base.add_layer(view, layout, 30, base.SRAM_FILL, base.FRAME_COLOUR, 0, 2)
    die_layer      = base.add_layer(view, layout, 31, base.BACKGROUND, base.FRAME_COLOUR, 1, 1)
    endpoint_layer = base.add_layer(view, layout, 40, ENDPOINT_COLOUR)
    path_layer     = base.add_layer(view, layout, 41, PATH_COLOUR)
    text_layer     = base.add_layer(view, layout, 50, base.TEXT_COLOUR)

    # Cells and SRAMs
    for name, cell in logic.items():
        layer = unit_layers[unit_of[name]] if name in unit_of else buffer_layer
        top.shapes(layer).insert(db.DBox(*base.cell_box(cell, macros)))
    for name in srams:
        x1, y1, x2, y2 = base.cell_box(design["cells"][name], macros)
        top.shapes(sram_layer).insert(db.DBox(x1, y1, x2, y2))
        bank = re.search(r"g_bank\[(\d+)\]", base.plain(name))
        top.shapes(text_layer).insert(base.centred_text(f"bank {bank.group(1)}" if bank else base.plain(name),
                                                        (x1 + x2) / 2, (y1 + y2) / 2))
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    top.shapes(die_layer).insert(db.DBox(die_x1, die_y1, die_x2, die_y2))

    # Failing endpoints and worst paths
    half = ENDPOINT_MARK / 2
    for _, x, y in endpoints:
        top.shapes(endpoint_layer).insert(db.DBox(x - half, y - half, x + half, y + half))
    for index, names in paths:
        missing = [name for name in names if name not in by_plain]
        if missing:
            fail(f"path {index} names cells that the DEF does not hold: {missing[:3]}")
        points = [db.DPoint(*base.cell_centre(design["cells"][by_plain[name]], macros)) for name in names]
        top.shapes(path_layer).insert(db.DPath(points, PATH_WIDTH, PATH_WIDTH / 2, PATH_WIDTH / 2))
        start = points[0]
        top.shapes(path_layer).insert(db.DBox(start.x - START_MARK / 2, start.y - START_MARK / 2,
                                              start.x + START_MARK / 2, start.y + START_MARK / 2))
        if index <= LABELLED_PATHS:
            top.shapes(text_layer).insert(db.DText(str(index), db.DTrans(db.DVector(start.x + START_MARK,
                                                                                    start.y))))

    # Legend
    entries = [(label, unit_layers[unit]) for unit, (label, _, _) in enumerate(base.UNITS)]
    entries += [("Clock buffers", buffer_layer), ("SRAM", sram_layer),
                (f"Failing endpoints ({len(endpoints)})", endpoint_layer),
                (f"{len(paths)} worst paths", path_layer)]
    pitch = (die_x2 - die_x1) / base.LEGEND_COLUMNS
    for index, (label, layer) in enumerate(entries):
        left = die_x1 + (index % base.LEGEND_COLUMNS) * pitch
        bottom = die_y1 - base.LEGEND_ROW * (1 + index // base.LEGEND_COLUMNS)
        middle = bottom + base.LEGEND_SWATCH / 2
        top.shapes(layer).insert(db.DBox(left, bottom, left + base.LEGEND_SWATCH, bottom + base.LEGEND_SWATCH))
        text = db.DText(label, db.DTrans(db.DVector(left + 1.5 * base.LEGEND_SWATCH, middle)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    view.max_hier()
    target = top.dbbox().enlarged(base.PICTURE_MARGIN, base.PICTURE_MARGIN)
    height = round(arguments.width * target.height() / target.width())
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, base.OVERSAMPLING, 0, target, False)
    if not os.path.isfile(arguments.out) or os.path.getsize(arguments.out) == 0:
        fail(f"no picture written to {arguments.out}")
    print(f"{arguments.out}: {arguments.width} x {height} pixels, {len(endpoints)} endpoints, {len(paths)} paths")


if __name__ == "__main__":
    main()
