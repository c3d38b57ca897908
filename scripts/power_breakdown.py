#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py  -  workload power by group, unit and register bank
# =============================================================================
"""Sums the sign-off power check's by-instance table over the routed netlist.

Groups are SRAMs, registers, clock tree (every cell between a clock port and
the register clock pins, clock gates included) and combinational logic. A
combinational cell belongs to the unit of the nearest register that it drives.
The FIFO storage figure is its registers and their entry gates. Clock buffers
and other cells whose loads all lie in the storage are listed beside it, so
that the enable logic, the leaf buffers and the write-data buffers that serve
only the storage are also seen.
"""

import argparse
import collections
import re
import sys

CLOCK_PORTS = ["clk_core", "clk_rda", "clk_rdb", "clk_ring", "clk_scan"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STORAGE = re.compile(r"^g_die\[\d+\]\.u_front_end\.g_lane\[\d+\]\.u_fifo\.(storage|g_entry\[\d+\]\.u_gate)")

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            sys.exit(f"unparsed netlist statement: {statement[:120]}")
        master, name, pins = match.groups()
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(pins + " ")})
    return cells


def is_output(master, pin):
    if master.startswith("RM_IHPSG13"):
        return "_DOUT" in pin
    return pin in OUTPUT_PINS


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "sram"
    if "dfrbp" in master or "dllrq" in master or "dlhq" in master:
        return "register"
    if "slgcp" in master or "lgcp" in master:
        return "gate"
    if re.search(r"_(fill|decap|antenna|tap)", master):
        return "physical"
    return "logic"


# -----------------------------------------------------------------------------
# Units and banks
# -----------------------------------------------------------------------------
def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name.split("$")[0]).split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "top"


def bank_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--banks", type=int, default=12)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = {}
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("unexpected power table header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[-1]) * 1e3
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    total = sum(power.values())

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net].append(name)
            else:
                loads[net].append((name, pin))

    # Clock tree, by the first clock port that reaches a cell
    clock_of = {}
    for port in CLOCK_PORTS:
        frontier = [port]
        while frontier:
            net = frontier.pop()
            for name, pin in loads[net]:
                master, pins = cells[name]
                if name in clock_of or kind(master) in ("register", "sram", "physical"):
                    continue
                if kind(master) == "gate" and pin != "CLK":
                    continue
                clock_of[name] = port
                frontier.extend(n for p, n in pins.items() if is_output(master, p))

    # Registers behind a clock gate other than a domain root
    behind_gate = set()
    for name, (master, pins) in cells.items():
        if kind(master) != "gate" or name.endswith("u_root_gate.u_cell"):
            continue
        frontier = [pins["GCLK"]]
        while frontier:
            net = frontier.pop()
            for load, pin in loads[net]:
                load_master, load_pins = cells[load]
                if kind(load_master) == "register" and pin == "CLK":
                    behind_gate.add(load)
                elif kind(load_master) == "logic":
                    frontier.extend(n for p, n in load_pins.items() if is_output(load_master, p))

    # Unit of each cell, from the nearest register that it drives
    unit = {}
    queue = collections.deque()
    for name, (master, pins) in cells.items():
        if kind(master) in ("register", "sram") or (kind(master) == "gate" and not name.startswith("clockgate$")):
            unit[name] = unit_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, pins = cells[name]
        for pin, net in pins.items():
            if is_output(master, pin):
                continue
            for driver in drivers[net]:
                if driver not in unit and kind(cells[driver][0]) not in ("register", "sram"):
                    unit[driver] = unit[name]
                    queue.append(driver)

    # Storage and the cells whose loads all lie in it
    storage = {name for name in cells if STORAGE.match(name)}
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in cells.items():
            if name in storage or kind(master) not in ("logic", "gate"):
                continue
            outputs = [net for pin, net in pins.items() if is_output(master, pin)]
            sinks = [load for net in outputs for load, _ in loads[net]]
            if sinks and all(sink in storage for sink in sinks):
                storage.add(name)
                changed = True

    # Sums
    groups = collections.Counter()
    group_cells = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        group = {"sram": "SRAMs", "register": "registers", "physical": "fill, taps and antennas"}.get(kind(master))
        if group is None:
            group = "clock tree" if name in clock_of else "combinational"
        groups[group] += power[name]
        group_cells[group] += 1
        owner = unit.get(name, "top")
        if name in clock_of:
            owner = "clock tree " + clock_of[name]
        units[owner][group] += power[name]

    print(f"Workload power {total:.3f} mW over {len(cells)} instances\n")
    print("Group                      Cells      mW      %")
    for group in ["registers", "clock tree", "combinational", "SRAMs", "fill, taps and antennas"]:
        print(f"{group:<24} {group_cells[group]:>7} {groups[group]:>7.3f} {100 * groups[group] / total:>6.1f}")

    print("\nUnit                                   Registers  Clock  Logic  SRAMs   Total")
    for owner in sorted(units, key=lambda key: -sum(units[key].values())):
        row = units[owner]
        print(f"{owner:<38} {row['registers']:>9.3f} {row['clock tree']:>6.3f} {row['combinational']:>6.3f}"
              f" {row['SRAMs']:>6.3f} {sum(row.values()):>7.3f}")

    parts = collections.Counter()
    counts = collections.Counter()
    for name in storage:
        master = cells[name][0]
        part = {"register": "storage registers", "gate": "entry gates"}.get(kind(master), "exclusive logic")
        if part == "exclusive logic" and name in clock_of:
            part = "clock buffers"
        parts[part] += power[name]
        counts[part] += 1
    print("\nFIFO storage                   Cells      mW")
    for part in ["storage registers", "entry gates"]:
        print(f"{part:<28} {counts[part]:>7} {parts[part]:>7.3f}")
    gated_part = ["storage registers", "entry gates"]
    print(f"{'registers and gates':<28} {sum(counts[p] for p in gated_part):>7} {sum(parts[p] for p in gated_part):>7.3f}")
    for part in ["clock buffers", "exclusive logic"]:
        print(f"{part + ' (storage only)':<28} {counts[part]:>7} {parts[part]:>7.3f}")
    print(f"{'all that serves the storage':<28} {sum(counts.values()):>7} {sum(parts.values()):>7.3f}")

    # Register banks with their own logic, largest first
    banks = collections.Counter()
    bank_registers = collections.Counter()
    gated = collections.Counter()
    for name, (master, pins) in cells.items():
        if kind(master) != "register":
            continue
        bank = bank_of(name)
        banks[bank] += power[name]
        bank_registers[bank] += 1
        if name in behind_gate:
            gated[bank] += 1
    print("\nRegister bank                                            Regs  Gated      mW")
    for bank, figure in banks.most_common(args.banks):
        print(f"{bank:<56} {bank_registers[bank]:>4} {gated[bank]:>6} {figure:>7.3f}")


if __name__ == "__main__":
    main()
