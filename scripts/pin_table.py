#!/usr/bin/env python3
# =============================================================================
# pin_table.py  -  pin positions of a routed DEF as tables
# =============================================================================

import argparse
import hashlib
import re
import sys

SIDES = ("west", "south", "east", "north")
ALONG = {"west": "from south to north", "east": "from south to north",
         "south": "from west to east", "north": "from west to east"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_USES = {"POWER", "GROUND"}

SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    sys.exit(f"pin_table.py: {message}")


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def read_def(path):
    """Units, die box and pin entries, read up to the end of PINS."""
    units = None
    die = None
    declared = None
    entries = []
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if declared is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        fail(f"DIEAREA is not a rectangle: {text}")
                    die = numbers
                elif re.fullmatch(r"PINS \d+ ;", text):
                    declared = int(text.split()[1])
                continue
            if text == "END PINS":
                break
            if text.startswith("- "):
                if current is not None:
                    fail(f"pin entry without its closing semicolon: {current[:60]}")
                current = text
            elif current is not None:
                current += " " + text
            elif text:
                fail(f"unparsed line in PINS: {text}")
            if current is not None and current.endswith(";"):
                entries.append(current)
                current = None
        else:
            fail("no END PINS in the DEF" if declared is not None else "no PINS section in the DEF")
    if units is None or die is None:
        fail("no UNITS or DIEAREA before the PINS section")
    if not declared or not entries:
        fail("the DEF has no pins")
    if len(entries) != declared:
        fail(f"PINS declares {declared} pins, {len(entries)} entries read")
    return units, die, entries


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Pin entries
# -----------------------------------------------------------------------------
def parse_pin(entry, units):
    name = entry.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", entry)
    use = re.search(r"\+ USE (\S+)", entry)
    shapes = SHAPE.findall(entry)
    placement = PLACEMENT.findall(entry)
    if not direction or direction.group(1) not in DIRECTIONS:
        fail(f"{name}: no direction")
    if len(shapes) != entry.count("+ LAYER") or not shapes:
        fail(f"{name}: unparsed shape in {entry[:80]}")
    if len(placement) != 1:
        fail(f"{name}: expected one placement, found {len(placement)}")
    if any(word in entry for word in ("+ POLYGON", "+ VIA", "+ MASK")):
        fail(f"{name}: polygon, via or mask shapes are not read")
    x, y, orientation = placement[0]
    if orientation != "N":
        fail(f"{name}: orientation {orientation} is not read, only N")
    boxes = []
    for layer, x0, y0, x1, y1 in shapes:
        low_x, high_x = sorted((int(x0), int(x1)))
        low_y, high_y = sorted((int(y0), int(y1)))
        boxes.append((layer, (int(x) + low_x) / units, (int(y) + low_y) / units,
                      (int(x) + high_x) / units, (int(y) + high_y) / units))
    return {"name": name, "direction": DIRECTIONS[direction.group(1)],
            "use": use.group(1) if use else "SIGNAL", "boxes": boxes}


def side_of(pin, die):
    layer, x0, y0, x1, y1 = pin["boxes"][0]
    left, bottom, right, top = die
    touching = [side for side, hit in (("west", x0 == left), ("south", y0 == bottom),
                                       ("east", x1 == right), ("north", y1 == top)) if hit]
    if len(touching) != 1:
        fail(f"{pin['name']}: pin at ({x0}, {y0}) to ({x1}, {y1}) does not lie on exactly one die edge")
    side = touching[0]
    if side in ("west", "east"):
        return side, y1 - y0, x1 - x0, (y0 + y1) / 2
    return side, x1 - x0, y1 - y0, (x0 + x1) / 2


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="signal and supply pin tables of a routed DEF, in reStructuredText")
    parser.add_argument("def_file", metavar="FINAL.def")
    args = parser.parse_args()

    try:
        units, die_box, entries = read_def(args.def_file)
        digest = def_digest(args.def_file)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    die = [value / units for value in die_box]
    pins = [parse_pin(entry, units) for entry in entries]
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin["use"] in SUPPLY_USES]
    if not signals:
        fail("the DEF has no signal pins")
    if {pin["use"] for pin in supplies} != SUPPLY_USES:
        fail("the DEF needs a POWER and a GROUND pin")

    placed = {side: [] for side in SIDES}
    depths = set()
    for pin in signals:
        if len(pin["boxes"]) != 1:
            fail(f"{pin['name']}: signal pin with {len(pin['boxes'])} shapes")
        side, width, depth, position = side_of(pin, die)
        layer, x0, y0, x1, y1 = pin["boxes"][0]
        placed[side].append((position, pin["name"], pin["direction"], layer,
                             f"{(x0 + x1) / 2:.2f}", f"{(y0 + y1) / 2:.2f}", f"{width:.2f}"))
        depths.add(round(depth, 3))

    # Header and summary
    out = [".. Generated by scripts/pin_table.py (make pin-table) from a DEF with SHA-256",
           f"   {digest}; do not edit.", ""]
    depth_text = (f"{min(depths):.2f} um" if len(depths) == 1
                  else f"{min(depths):.2f} to {max(depths):.2f} um")
    out += [f"The die is {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um with its origin at the lower left.",
            f"The block has {len(signals)} signal pins, whose number on each edge and layer is given below.",
            f"Each signal pin is a rectangle on the die edge that reaches {depth_text} into the die.",
            "Coordinates are those of the pin centre, and the width is measured along the edge.", ""]
    summary = []
    for side in SIDES:
        for layer in sorted({row[3] for row in placed[side]}):
            summary.append((side, layer, str(sum(1 for row in placed[side] if row[3] == layer))))
    out += table(("Edge", "Layer", "Pins"), summary)

    # Signal pins by edge
    for side in SIDES:
        if not placed[side]:
            continue
        rows = [row[1:] for row in sorted(placed[side])]
        out += [f"The {len(rows)} pins of the {side} edge are listed {ALONG[side]}.", ""]
        out += table(("Pin", "Dir", "Layer", "x (um)", "y (um)", "Width (um)"), rows)

    # Supply straps
    straps = []
    for pin in supplies:
        for layer, x0, y0, x1, y1 in pin["boxes"]:
            straps.append((x0, pin["name"], layer, f"{(x0 + x1) / 2:.2f}", f"{x1 - x0:.2f}",
                           f"{y0:.2f}", f"{y1:.2f}"))
    straps.sort()
    layers = sorted({row[2] for row in straps})
    out += [f"The supply pins are {len(straps)} straps on {', '.join(layers)}, listed from west to east.", ""]
    out += table(("Net", "Layer", "x (um)", "Width (um)", "y from (um)", "y to (um)"),
                 [row[1:] for row in straps])
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
