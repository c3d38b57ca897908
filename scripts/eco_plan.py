#!/usr/bin/env python3
# =============================================================================
# eco_plan.py  -  ECO cells from the patched netlist, as Tcl lists
# =============================================================================
"""Write the cells and connections of the margin counter ECO.

The cones of the registers that only the patched netlist has are copied from
it. The two new read-mux entries are ORed into bits 15:0 of the ring read
value, because the release 1.1 mux reads 0 at both new addresses.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
READ_VALUE = "u_ring_node.read_value"
READ_ADDRESS = "ring_in_data"
ADDRESS_A = 0x0A
ADDRESS_B = 0x0B

# Ring registers that feed the new read-mux entries, bit by bit
ENTRY_A = "u_ring_node.warn_limit"
ENTRY_B = "u_ring_node.warn_pairs"


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def parse_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip()
        cells[plain(name)] = (master, pins)
    if not cells:
        sys.exit(f"eco_plan: no cells read from {path}")
    return cells


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$")[0]


def is_register(master):
    return master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl"))


def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                found[net] = (name, pin)
    return found


# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
def cone(cells, driven, net, inside, boundary):
    stack = [net]
    while stack:
        current = stack.pop()
        source = driven.get(current)
        if source is None:
            boundary.add(("port", current))
            continue
        name, pin = source
        master = cells[name][0]
        if is_register(master) or master.startswith("RM_") or "lgcp" in master:
            boundary.add(("reg", name, pin))
            continue
        if name in inside:
            continue
        inside.add(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)


def tcl_name(name):
    return "{" + name + "}"


def tcl_item(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = parse_netlist(args.base)
    patched = parse_netlist(args.patched)
    patched_driven = drivers(patched)

    base_registers = {register_name(n) for n, (m, p) in base.items() if is_register(m)}
    patched_registers = {register_name(n): n for n, (m, p) in patched.items() if is_register(m)}
    missing = base_registers - set(patched_registers)
    if missing:
        sys.exit(f"eco_plan: registers lost in the patched netlist: {sorted(missing)[:5]}")
    new_registers = sorted(set(patched_registers) - base_registers)
    if not new_registers:
        sys.exit("eco_plan: the patched netlist has no new register")
    new_instances = {patched_registers[r] for r in new_registers}

    # New registers and the enables of their clock gates
    inside = set()
    boundary = set()
    registers = []
    for register in new_registers:
        instance = patched_registers[register]
        master, pins = patched[instance]
        cone(patched, patched_driven, pins["D"], inside, boundary)
        enable = ""
        clock_source = patched_driven.get(pins["CLK"])
        if clock_source and "lgcp" in patched[clock_source[0]][0]:
            gate_pins = patched[clock_source[0]][1]
            enable = gate_pins["GATE"]
            cone(patched, patched_driven, enable, inside, boundary)
            clock_net = gate_pins["CLK"]
        else:
            clock_net = pins["CLK"]
        reset_pin = "RESET_B" if "RESET_B" in pins else "SET_B"
        # Registers of the same unit first, so that the nearest reset net is
        # looked for among them
        unit = register.split(".")[0]
        siblings = sorted(
            (register_name(n) for n, (m, p) in patched.items()
             if is_register(m) and n not in new_instances and p.get(reset_pin) == pins[reset_pin]),
            key=lambda name: (not name.startswith(unit + "."), name),
        )
        clock_siblings = sorted(
            register_name(n) for n, (m, p) in patched.items()
            if is_register(m) and n not in new_instances and p.get("CLK") == clock_net
        )
        if not siblings or not clock_siblings:
            sys.exit(f"eco_plan: no existing register shares the reset or clock of {register}")
        registers.append((instance, master, pins, enable, reset_pin, siblings[:64], clock_siblings[:1]))

    # Every boundary must be an existing register or a new one
    for item in boundary:
        if item[0] == "port":
            sys.exit(f"eco_plan: a copied cone reaches port net {item[1]}")

    def reference(net):
        source = patched_driven.get(net)
        if source is None:
            sys.exit(f"eco_plan: undriven net {net}")
        name, pin = source
        if name in inside or name in new_instances:
            return tcl_item("new " + tcl_name("eco_net_" + plain(net)))
        if register_name(name) in base_registers:
            return tcl_item(f"reg {tcl_name(register_name(name))} {pin}")
        sys.exit(f"eco_plan: net {net} has no counterpart in the release database")

    lines = ["# Generated by scripts/eco_plan.py from the release 1.1 and patched netlists", ""]

    lines.append("set eco_cells {")
    for name in sorted(inside):
        master, pins = patched[name]
        connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"    {{{tcl_name('eco_' + name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("")

    lines.append("set eco_registers {")
    for instance, master, pins, enable, reset_pin, siblings, clock_siblings in registers:
        d_ref = reference(pins["D"])
        q_ref = reference(pins["Q"])
        enable_ref = reference(enable) if enable else "{}"
        sibling_list = " ".join(tcl_name(s) for s in siblings)
        lines.append(
            f"    {{{tcl_name(instance)} {master} {d_ref} {q_ref} {enable_ref} {reset_pin}"
            f" {{{sibling_list}}} {tcl_name(clock_siblings[0])}}}"
        )
    lines.append("}")
    lines.append("")

    # Read-mux entries for the two new addresses
    for name in (ENTRY_A, ENTRY_B):
        if not any(r.startswith(name + "[") for r in new_registers):
            sys.exit(f"eco_plan: {name} is not among the new registers")
    width_a = sum(1 for r in new_registers if r.startswith(ENTRY_A + "["))
    width_b = sum(1 for r in new_registers if r.startswith(ENTRY_B + "["))
    changed = sorted(r for r in patched_registers if r.startswith(READ_VALUE + "["))
    if len(changed) != 32:
        sys.exit("eco_plan: the ring read value is not 32 registers")
    lines.append(f"set eco_read_address {{{READ_ADDRESS} {ADDRESS_A} {ADDRESS_B}}}")
    lines.append("set eco_read_entries {")
    for bit in range(max(width_a, width_b)):
        target = patched_registers[f"{READ_VALUE}[{bit}]"]
        entry_a = patched_registers.get(f"{ENTRY_A}[{bit}]", "")
        entry_b = patched_registers.get(f"{ENTRY_B}[{bit}]", "")
        lines.append(f"    {{{bit} {tcl_name(target)} {tcl_name(entry_a)} {tcl_name(entry_b)}}}")
    lines.append("}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_plan: {len(inside)} logic cells, {len(registers)} registers, "
          f"{max(width_a, width_b)} read-mux bits")


if __name__ == "__main__":
    main()
