#!/usr/bin/env python3
# =============================================================================
# module_cells.py  -  cells by unit from the log of a module synthesis
# =============================================================================

import argparse
import collections
import re
import sys

SECTION = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+[\d.]+ cells$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")


def base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


def main():
    parser = argparse.ArgumentParser(description="cells of each unit, submodules included, from a module synthesis log")
    parser.add_argument("log")
    parser.add_argument("--top", default="dibang_rwv")
    parser.add_argument("--apart", nargs="*", default=[],
                        help="module kinds counted on rows of their own, not in the unit that holds them")
    args = parser.parse_args()

    own = {}
    children = collections.defaultdict(list)
    module = None
    listing = False
    for line in open(args.log):
        line = line.rstrip("\n")
        match = SECTION.match(line)
        if match:
            module = match.group(1)
            listing = False
            if module == "design hierarchy":
                break
            continue
        if module is None:
            continue
        match = CELLS.match(line)
        if match and module not in own:
            own[module] = int(match.group(1))
            continue
        match = SUBMODULE.match(line)
        if match and match.group(2) == "submodules":
            listing = True
        elif match and listing:
            children[module].append((match.group(2), int(match.group(1))))
    if args.top not in own:
        sys.exit(f"module_cells.py: no section for {args.top}")

    def inclusive(name):
        total = own[name]
        apart = collections.Counter()
        for child, count in children[name]:
            if child not in own:
                sys.exit(f"module_cells.py: no section for {child}")
            if base(child) in args.apart:
                child_total, child_apart = inclusive(child)
                apart[base(child)] += count * child_total
                apart.update({key: count * value for key, value in child_apart.items()})
                continue
            child_total, child_apart = inclusive(child)
            total += count * child_total
            apart.update({key: count * value for key, value in child_apart.items()})
        return total, apart

    units = collections.Counter()
    units["top level"] = own[args.top]
    for child, count in children[args.top]:
        child_total, child_apart = inclusive(child)
        units[base(child)] += count * child_total
        units.update(child_apart)
    for unit, cells in units.most_common():
        print(f"{unit:<28} {cells:>7}")
    print(f"{'total':<28} {sum(units.values()):>7}")


if __name__ == "__main__":
    main()
