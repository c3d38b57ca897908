#!/usr/bin/env python3
# =============================================================================
# compare_lef.py  -  outline, pins and obstructions of two LEF abstracts
# =============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"compare_lef.py: {message}")


# -----------------------------------------------------------------------------
# LEF reading
# -----------------------------------------------------------------------------
def read_macro(path):
    try:
        lines = [line.split("#")[0].strip() for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        fail(f"{path}: expected one MACRO, found {len(macros)}")

    macro = {"name": macros[0], "header": {}, "pins": {}, "antenna": {}, "obs": []}
    section = None
    pin = None
    layer = None
    for line in lines:
        if not line or line.startswith(("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE",
                                        "END UNITS", "END LIBRARY", "MACRO ")):
            continue
        words = line.rstrip(" ;").split()
        if section is None:
            if words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
                macro["header"][words[0]] = " ".join(words[1:])
            elif words[0] == "PIN":
                section, pin = "pin", words[1]
                macro["pins"][pin] = {"DIRECTION": None, "USE": None, "shapes": []}
                macro["antenna"][pin] = []
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and words[1:] == [macro["name"]]:
                continue
            else:
                fail(f"{path}: unparsed line in the macro: {line}")
        elif section == "pin":
            if words[0] == "END" and words[1:] == [pin]:
                section, pin, layer = None, None, None
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                macro["pins"][pin][words[0]] = " ".join(words[1:])
            elif words[0].startswith("ANTENNA"):
                macro["antenna"][pin].append(" ".join(words))
            elif words[0] in ("PORT", "END"):
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                macro["pins"][pin]["shapes"].append((layer, *[float(value) for value in words[1:5]]))
            else:
                fail(f"{path}: unparsed line in pin {pin}: {line}")
        elif section == "obs":
            if words == ["END"]:
                section, layer = None, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                macro["obs"].append((layer, *[float(value) for value in words[1:5]]))
            else:
                fail(f"{path}: unparsed line in OBS: {line}")
    if section is not None:
        fail(f"{path}: the macro ends inside a {section} section")
    if not macro["pins"]:
        fail(f"{path}: the macro has no pins")
    return macro


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="compare the outline, pins and obstructions of two LEF abstracts")
    parser.add_argument("released", metavar="RELEASED.lef")
    parser.add_argument("new", metavar="NEW.lef")
    args = parser.parse_args()

    old = read_macro(args.released)
    new = read_macro(args.new)
    results = []

    def item(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {text}")

    item("name", old["name"] == new["name"], f"{old['name']} and {new['name']}")
    for key in sorted(set(old["header"]) | set(new["header"])):
        first, second = old["header"].get(key), new["header"].get(key)
        item(key.lower(), first == second, f"{first} and {second}")

    missing = sorted(set(old["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(old["pins"]))
    item("pin_names", not missing and not added,
         f"{len(old['pins'])} and {len(new['pins'])} pins; missing {missing[:5]}, added {added[:5]}")

    moved = []
    kinds = []
    shapes = 0
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        first, second = old["pins"][name], new["pins"][name]
        shapes += len(first["shapes"])
        if sorted(first["shapes"]) != sorted(second["shapes"]):
            moved.append(name)
        if (first["DIRECTION"], first["USE"]) != (second["DIRECTION"], second["USE"]):
            kinds.append(name)
    item("pin_shapes", not moved, f"{shapes} shapes compared; {len(moved)} pins differ {moved[:5]}")
    item("pin_kinds", not kinds, f"direction and use; {len(kinds)} pins differ {kinds[:5]}")
    item("obstructions", sorted(old["obs"]) == sorted(new["obs"]),
         f"{len(old['obs'])} and {len(new['obs'])} rectangles")

    # Antenna figures follow the wiring inside, so they are listed, not judged
    changed = sum(1 for name in set(old["antenna"]) & set(new["antenna"])
                  if old["antenna"][name] != new["antenna"][name])
    print(f"INFO  antenna        {changed} pins have other antenna figures, which follow the wiring inside")

    print(f"{'PASS' if all(results) else 'FAIL'}  lef            {sum(results)} of {len(results)} items")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
