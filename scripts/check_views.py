#!/usr/bin/env python3
# =============================================================================
# check_views.py  -  consistency of the hand-off views
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "dibang_rwv"

# process, voltage, temperature, operating conditions
CORNERS = {
    "slow": (1.0, 1.08, 125.0, "slow_1p08V_125C"),
    "typ":  (1.0, 1.20, 25.0,  "typ_1p20V_25C"),
    "fast": (1.0, 1.32, -40.0, "fast_1p32V_m40C"),
}

# Capacitance of each corner's parasitics against the typical extraction
SPEF_SCALE = {"slow": 1.12, "typ": 1.00, "fast": 0.88}
SPEF_TOLERANCE = 0.005

MODE_CLOCKS = {
    "func":  {"clk_core", "clk_rda", "clk_rdb", "clk_ring"},
    "shift": {"clk_scan"},
}

# Timing model of each mode, before the corner
MODELS = {"func": DESIGN, "shift": f"{DESIGN}_shift"}

# Arcs that the shift model must hold on every bit of a port, all to clk_scan.
# scan_en is added unless the shift constraints hold it by case analysis.
SHIFT_CLOCK = "clk_scan"
SHIFT_ARCS = {
    "scan_in":    ("setup_rising", "hold_rising"),
    "scan_out":   ("rising_edge",),
    "rst_core_n": ("recovery_rising", "removal_rising"),
    "rst_ring_n": ("recovery_rising", "removal_rising"),
}
SCAN_ENABLE = ("scan_en", ("setup_rising", "hold_rising"))

# The reader of the load check, and its time limit in seconds
STA = os.environ.get("VIEWS_STA", "sta")
STA_TIMEOUT = 300

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"


class Unparsed(Exception):
    pass


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
failures = []


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<32} {detail}")
    if not passed:
        failures.append(name)


def run(name, check, *args):
    try:
        check(name, *args)
    except (OSError, Unparsed, ValueError, KeyError, IndexError) as error:
        item(name, False, f"cannot check: {error}")


def model_file(views, mode, corner):
    return views / f"{MODELS[mode]}_{corner}.lib"


def model_item(mode, corner, what):
    prefix = "" if mode == "func" else f"{mode}_"
    return f"liberty_{prefix}{corner}_{what}"


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unparsed(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def compare_ports(reference, other):
    faults = []
    for name, (direction, width, msb, lsb) in reference.items():
        if name not in other:
            faults.append(f"{name} missing")
        elif other[name][0] != direction:
            faults.append(f"{name} {other[name][0]}, netlist {direction}")
        elif other[name][1:] != (width, msb, lsb):
            faults.append(f"{name} [{other[name][2]}:{other[name][3]}], netlist [{msb}:{lsb}]")
    faults += [f"{name} not in the netlist" for name in other if name not in reference]
    return faults


def summary(faults, count):
    if not faults:
        return f"{count} ports agree"
    shown = ", ".join(faults[:4])
    return f"{len(faults)} differ: {shown}" + (", ..." if len(faults) > 4 else "")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def netlist_ports(text):
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unparsed(f"no module {DESIGN}")
    header = [name.strip() for name in module[1].split(",") if name.strip()]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module[2], re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                high, low = int(msb), int(lsb)
                ports[name] = (direction, abs(high - low) + 1, high, low)
            else:
                ports[name] = (direction, 1, None, None)
    if set(header) != set(ports):
        raise Unparsed("the port list and the declarations differ")
    return ports


def bus_ports(bits):
    """(name, index or None) -> direction, folded into buses."""
    ports = {}
    grouped = {}
    for (name, index), direction in bits.items():
        grouped.setdefault(name, []).append((index, direction))
    for name, entries in grouped.items():
        directions = {direction for _, direction in entries}
        indices = [index for index, _ in entries]
        direction = directions.pop() if len(directions) == 1 else "mixed"
        if None in indices:
            ports[name] = (direction, len(indices), None, None) if len(indices) == 1 else ("mixed", len(indices), None, None)
            continue
        high, low = max(indices), min(indices)
        width = len(set(indices)) if high - low + 1 == len(set(indices)) else -len(indices)
        ports[name] = (direction, width, high, low)
    return ports


def with_order(ports, reference):
    """Bit order follows the netlist, since LEF and Liberty bits only give a range."""
    ordered = {}
    for name, (direction, width, high, low) in ports.items():
        if name in reference and reference[name][2] is not None and high is not None \
                and reference[name][2] < reference[name][3]:
            high, low = low, high
        ordered[name] = (direction, width, high, low)
    return ordered


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def lef_pins(text):
    macro = re.search(rf"^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise Unparsed(f"no MACRO {DESIGN}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro[1], re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"USE\s+(\w+)\s*;", body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        if not direction:
            raise Unparsed(f"pin {name} has no DIRECTION")
        pins[name] = (direction[1].lower(), use[1] if use else "SIGNAL", layers)
    return pins, macro[1]


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
STATEMENT = re.compile(
    r"\s*(?:(?P<close>\})"
    r"|(?P<group>[\w.]+)\s*\((?P<gargs>[^()]*)\)\s*\{"
    r"|(?P<complex>[\w.]+)\s*\((?P<cargs>[^()]*)\)\s*;?"
    r"|(?P<simple>[\w.]+)\s*:\s*(?P<value>\"[^\"]*\"|[^;\n]*?)\s*;)", re.S)


def liberty_groups(text):
    """Nested groups as dicts of kind, name, attributes and groups."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"Liberty syntax at line {line}")
        position = match.end()
        if match["close"]:
            if len(stack) == 1:
                raise Unparsed("unbalanced braces")
            stack.pop()
        elif match["group"]:
            group = {"kind": match["group"], "name": match["gargs"].strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match["complex"]:
            stack[-1]["attributes"].setdefault(match["complex"], match["cargs"])
        else:
            stack[-1]["attributes"][match["simple"]] = match["value"].strip('"')
    if len(stack) != 1:
        raise Unparsed("unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def liberty_library(text):
    libraries = children(liberty_groups(text), "library")
    if len(libraries) != 1:
        raise Unparsed("not one library group")
    library = libraries[0]
    cells = [cell for cell in children(library, "cell") if cell["name"] == DESIGN]
    if not cells:
        raise Unparsed(f"no cell {DESIGN}")
    return library, cells[0]


def liberty_pins(cell):
    """Every pin of the cell, bus bits included, as (name, index) -> (direction, pin group)."""
    pins = {}
    for pin in children(cell, "pin"):
        pins[(pin["name"], None)] = (pin["attributes"].get("direction", ""), pin)
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            bit = re.fullmatch(r"(\S+)\[(\d+)\]", pin["name"])
            if not bit or bit[1] != bus["name"]:
                raise Unparsed(f"bus {bus['name']} holds pin {pin['name']}")
            direction = pin["attributes"].get("direction", bus["attributes"].get("direction", ""))
            pins[(bus["name"], int(bit[2]))] = (direction, pin)
    return pins


def table_values(group):
    values = group["attributes"].get("values")
    if values is None:
        raise Unparsed(f"table {group['kind']} without values")
    return [float(number) for number in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", values)]


def clock_to_output(cell):
    """(output, clock) -> largest delay of its rising_edge arcs, in the library's unit."""
    arcs = {}
    for (name, index), (direction, pin) in liberty_pins(cell).items():
        if direction != "output":
            continue
        label = name if index is None else f"{name}[{index}]"
        for timing in children(pin, "timing"):
            if timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            tables = [table for table in timing["groups"] if table["kind"] in ("cell_rise", "cell_fall")]
            if not tables:
                raise Unparsed(f"{label} has a clock arc without delay tables")
            key = (label, timing["attributes"].get("related_pin", ""))
            delay = max(max(table_values(table)) for table in tables)
            arcs[key] = max(arcs.get(key, delay), delay)
    return arcs


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def check_files(name, views):
    wanted = [f"{DESIGN}.{suffix}" for suffix in ("lef", "v", "gds")]
    wanted += [f"{DESIGN}_{mode}.sdc" for mode in MODE_CLOCKS]
    wanted += [f"{DESIGN}_{corner}.spef" for corner in CORNERS]
    wanted += [f"{MODELS[mode]}_{corner}.lib" for mode in MODELS for corner in CORNERS]
    missing = [file for file in wanted if not (views / file).is_file() or (views / file).stat().st_size == 0]
    item(name, not missing, f"missing or empty: {', '.join(missing)}" if missing else f"{len(wanted)} files")


def check_lef(name, views, reference):
    pins, _ = lef_pins(read(views / f"{DESIGN}.lef"))
    bits = {}
    for pin, (direction, use, _) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        bit = re.fullmatch(r"(\S+)\[(\d+)\]", pin)
        bits[(bit[1], int(bit[2])) if bit else (pin, None)] = direction
    faults = compare_ports(reference, with_order(bus_ports(bits), reference))
    item(name, not faults, summary(faults, len(reference)))


def check_supplies(name, views):
    pins, body = lef_pins(read(views / f"{DESIGN}.lef"))
    faults = []
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            faults.append(f"{supply} missing")
        elif pins[supply][1] != use or SUPPLY_LAYER not in pins[supply][2]:
            faults.append(f"{supply} {pins[supply][1]} on {', '.join(sorted(pins[supply][2]))}")
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        faults.append("no obstructions")
    item(name, not faults, "; ".join(faults) or f"VDD and VSS on {SUPPLY_LAYER}, obstructions present")


def check_liberty_ports(name, path, reference):
    _, cell = liberty_library(read(path))
    bits = {key: direction for key, (direction, _) in liberty_pins(cell).items()}
    faults = compare_ports(reference, with_order(bus_ports(bits), reference))
    item(name, not faults, summary(faults, len(reference)))


def check_conditions(name, path, corner):
    library, _ = liberty_library(read(path))
    process, voltage, temperature, label = CORNERS[corner]
    attributes = library["attributes"]
    faults = []
    for key, wanted in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        if key not in attributes:
            faults.append(f"no {key}")
        elif abs(float(attributes[key]) - wanted) > 1e-6:
            faults.append(f"{key} {attributes[key]}, expected {wanted:g}")
    conditions = [group for group in children(library, "operating_conditions") if group["name"] == label]
    if not conditions:
        faults.append(f"no operating_conditions {label}")
    else:
        found = conditions[0]["attributes"]
        for key, wanted in (("process", process), ("voltage", voltage), ("temperature", temperature)):
            if key not in found or abs(float(found[key]) - wanted) > 1e-6:
                faults.append(f"{label} {key} {found.get(key, 'missing')}, expected {wanted:g}")
    if attributes.get("default_operating_conditions") != label:
        faults.append(f"default_operating_conditions {attributes.get('default_operating_conditions', 'missing')}")
    item(name, not faults, "; ".join(faults) or f"{label}, {voltage:g} V, {temperature:g} C")


def spef_capacitance(views, corner):
    text = read(views / f"{DESIGN}_{corner}.spef")
    design = re.search(r"^\*DESIGN\s+\"?([^\"\s]+)\"?", text, re.M)
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not design or not unit:
        raise Unparsed("no *DESIGN or *C_UNIT line")
    scale = float(unit[1]) * {"PF": 1.0, "FF": 1e-3}[unit[2].upper()]
    totals = re.findall(r"^\*D_NET\s+\S+\s+(\S+)", text, re.M)
    return design[1], len(totals), scale * sum(map(float, totals))


def check_spef(name, views, corner, totals):
    design, nets, capacitance = spef_capacitance(views, corner)
    totals[corner] = capacitance
    passed = design == DESIGN and nets > 0
    item(name, passed, f"design {design}, {nets} nets, {capacitance:.1f} pF")


def check_spef_scale(name, totals):
    if "typ" not in totals:
        raise Unparsed("no typical parasitics")
    faults = []
    ratios = []
    for corner, wanted in SPEF_SCALE.items():
        if corner not in totals:
            faults.append(f"{corner} missing")
            continue
        ratio = totals[corner] / totals["typ"]
        ratios.append(f"{corner} {ratio:.3f}")
        if abs(ratio - wanted) > SPEF_TOLERANCE:
            faults.append(f"{corner} {ratio:.3f}, expected {wanted:.2f}")
    item(name, not faults, "; ".join(faults) or "capacitance against typical: " + ", ".join(ratios))


def check_clock_to_output(name, views, mode):
    fast = clock_to_output(liberty_library(read(model_file(views, mode, "fast")))[1])
    slow = clock_to_output(liberty_library(read(model_file(views, mode, "slow")))[1])
    if not slow:
        raise Unparsed("no clock-to-output arc in the slow model")
    faults = []
    missing = [key for key in slow if key not in fast]
    faults += [f"{output} from {clock} missing at fast" for output, clock in missing]
    common = [key for key in slow if key in fast]
    slower = [key for key in common if fast[key] >= slow[key]]
    faults += [f"{output} from {clock} {fast[(output, clock)]:.3f} fast, {slow[(output, clock)]:.3f} slow"
               for output, clock in slower]
    if faults:
        shown = ", ".join(faults[:3]) + (", ..." if len(faults) > 3 else "")
        item(name, False, f"{len(faults)} of {len(slow)} arcs not faster at fast: {shown}")
        return
    ratio, (output, clock) = max((fast[key] / slow[key], key) for key in common)
    item(name, True, f"{len(common)} arcs; largest fast/slow {ratio:.2f} "
                     f"({output} from {clock}, {fast[(output, clock)]:.3f} against {slow[(output, clock)]:.3f} ns)")


def timing_groups(cell):
    """(port label, timing_type, related_pin) of every timing group of the cell."""
    groups = []
    for (port, index), (_, pin) in liberty_pins(cell).items():
        label = port if index is None else f"{port}[{index}]"
        for timing in children(pin, "timing"):
            attributes = timing["attributes"]
            if "timing_type" not in attributes:
                raise Unparsed(f"{label} has a timing group without timing_type")
            groups.append((label, attributes["timing_type"], attributes.get("related_pin", "")))
    return groups


def check_clocks(name, path, mode):
    _, cell = liberty_library(read(path))
    pins = liberty_pins(cell)
    clocks = MODE_CLOCKS[mode]
    faults = []
    for clock in sorted(clocks):
        if (clock, None) not in pins:
            faults.append(f"no pin {clock}")
        elif pins[(clock, None)][1]["attributes"].get("clock") != "true":
            faults.append(f"{clock} is no clock pin")
    groups = timing_groups(cell)
    others = sorted({related for _, _, related in groups if related and related not in clocks})
    if others:
        faults.append(f"arcs related to {', '.join(others)}")
    if not groups:
        faults.append("no timing groups")
    item(name, not faults, "; ".join(faults) or
         f"clock pins {', '.join(sorted(clocks))}, {len(groups)} timing groups, none to another clock")


def case_held_ports(views, mode):
    text = read(views / f"{DESIGN}_{mode}.sdc")
    held = set()
    for group in re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M):
        held.update(re.sub(r"\[\d+\]$", "", port) for port in group.split())
    return held


def check_shift_arcs(name, views, corner, reference):
    held = case_held_ports(views, "shift")
    _, cell = liberty_library(read(model_file(views, "shift", corner)))
    groups = timing_groups(cell)
    present = {(port, kind) for port, kind, related in groups if related == SHIFT_CLOCK}
    tree = {kind for port, kind, _ in groups if port == SHIFT_CLOCK}
    wanted = dict(SHIFT_ARCS)
    enable, enable_arcs = SCAN_ENABLE
    if enable not in held:
        wanted[enable] = enable_arcs
    faults = [f"{SHIFT_CLOCK} without {kind}" for kind in ("min_clock_tree_path", "max_clock_tree_path")
              if kind not in tree]
    count = 0
    for port, kinds in wanted.items():
        if port not in reference:
            faults.append(f"{port} not in the netlist")
            continue
        _, _, high, low = reference[port]
        bits = [port] if high is None else [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            for kind in kinds:
                count += 1
                if (bit, kind) not in present:
                    faults.append(f"{bit} {kind}")
    detail = f"{count} arcs to {SHIFT_CLOCK} on {', '.join(wanted)}; clock tree paths present"
    if enable in held:
        detail += f"; {enable} held by case analysis, no arc wanted"
    if faults:
        shown = ", ".join(faults[:4]) + (", ..." if len(faults) > 4 else "")
        detail = f"{len(faults)} missing: {shown}"
    item(name, not faults, detail)


def check_load(name, path, reference):
    """Reads the model back in a fresh timer session, which must find the cell whole.

    The library is looked up by the file's name, which keeps the names of all
    models apart so that any of them can be read beside another.
    """
    library, cell = liberty_library(read(path))
    buses = sum(1 for entry in reference.values() if entry[2] is not None)
    pins = sum(entry[1] for entry in reference.values()) + buses
    groups = len(timing_groups(cell))
    script = "\n".join([
        f"if {{[catch {{read_liberty {{{path.resolve()}}}}} message]}} {{",
        "    puts \"LOAD error [join [split $message \\n] { }]\"",
        "    exit",
        "}",
        f"set cell [get_lib_cells -quiet {{{path.stem}/{DESIGN}}}]",
        "if {[llength $cell] != 1} { puts \"LOAD error no cell\"; exit }",
        "set arcs 0",
        "foreach arc [$cell timing_arc_sets] { incr arcs }",
        f"puts \"LOAD pins [llength [get_lib_pins -quiet {{{path.stem}/{DESIGN}/*}}]] arcs $arcs\"",
    ]) + "\n"
    with tempfile.TemporaryDirectory() as folder:
        command = Path(folder) / "load.tcl"
        command.write_text(script)
        try:
            result = subprocess.run([STA, "-no_splash", "-exit", str(command)], capture_output=True,
                                    text=True, timeout=STA_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise Unparsed(f"{STA} took over {STA_TIMEOUT} s")
    output = result.stdout + result.stderr
    messages = [line.strip().replace(str(path.resolve()), path.name)
                for line in output.splitlines() if re.match(r"\s*(Warning|Error)\b", line)]
    loaded = re.search(r"^LOAD pins (\d+) arcs (\d+)$", output, re.M)
    faults = [] if library["name"] == path.stem else [f"library {library['name']} in {path.name}"]
    if result.returncode != 0:
        faults.append(f"{STA} exit {result.returncode}")
    if not loaded:
        error = re.search(r"^LOAD error (.*)$", output, re.M)
        faults.append(error[1] if error else "no answer from the reader")
    else:
        if int(loaded[1]) != pins:
            faults.append(f"{loaded[1]} pins read, {pins} wanted")
        if int(loaded[2]) != groups:
            faults.append(f"{loaded[2]} arcs read, {groups} in the file")
    faults += messages[:2] + ([f"{len(messages) - 2} more messages"] if len(messages) > 2 else [])
    item(name, not faults, "; ".join(faults) or
         f"library {path.stem}, cell {DESIGN}, {loaded[1]} pins, {loaded[2]} arcs")


def check_sdc(name, views, mode, reference):
    text = read(views / f"{DESIGN}_{mode}.sdc")
    clocks = set(re.findall(r"^create_clock\s.*?-name\s+(\S+)", text, re.M))
    ports = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", text):
        ports.update(group.split())
    known = {port for port in reference}
    unknown = sorted(port for port in ports if re.sub(r"\[\d+\]$", "", port) not in known)
    faults = []
    if clocks != MODE_CLOCKS[mode]:
        faults.append(f"clocks {', '.join(sorted(clocks)) or 'none'}")
    if unknown:
        faults.append(f"unknown ports {', '.join(unknown[:4])}")
    if re.search(r"^\s*source\s", text, re.M):
        faults.append("sources another file")
    item(name, not faults, "; ".join(faults) or f"clocks {', '.join(sorted(clocks))}, {len(ports)} ports named")


def check_gds(name, views):
    import klayout.db

    path = views / f"{DESIGN}.gds"
    read(path)
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    sram = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
    merged = sram is not None and not sram.is_empty()
    passed = tops == [DESIGN] and merged
    item(name, passed, f"top cells {', '.join(tops)}; SRAM layout {'merged' if merged else 'missing or empty'}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other.")
    parser.add_argument("views", type=Path)
    arguments = parser.parse_args()
    views = arguments.views

    run("files", check_files, views)

    # Every other view is held to the netlist's ports, so without them those
    # checks fail rather than pass on an empty list.
    reference = {}
    try:
        reference = netlist_ports(read(views / f"{DESIGN}.v"))
        item("netlist_ports", True, f"{len(reference)} ports, "
                                    f"{sum(entry[1] for entry in reference.values())} bits")
    except (OSError, Unparsed, ValueError) as error:
        item("netlist_ports", False, f"cannot check: {error}")
    compared = ["lef_ports", *(f"sdc_{mode}" for mode in MODE_CLOCKS)]
    if not reference:
        for name in compared:
            item(name, False, "no netlist ports to compare with")
    else:
        run("lef_ports", check_lef, views, reference)
        for mode in MODE_CLOCKS:
            run(f"sdc_{mode}", check_sdc, views, mode, reference)
    run("lef_supplies", check_supplies, views)

    # Timing models, one per mode and corner
    for mode in MODELS:
        for corner in CORNERS:
            path = model_file(views, mode, corner)
            run(model_item(mode, corner, "conditions"), check_conditions, path, corner)
            run(model_item(mode, corner, "clocks"), check_clocks, path, mode)
            compared = ["ports", *(["arcs"] if mode == "shift" else []), "load"]
            if not reference:
                for what in compared:
                    item(model_item(mode, corner, what), False, "no netlist ports to compare with")
                continue
            run(model_item(mode, corner, "ports"), check_liberty_ports, path, reference)
            if mode == "shift":
                run(model_item(mode, corner, "arcs"), check_shift_arcs, views, corner, reference)
            run(model_item(mode, corner, "load"), check_load, path, reference)

    totals = {}
    for corner in CORNERS:
        run(f"spef_{corner}", check_spef, views, corner, totals)
    run("spef_scale", check_spef_scale, totals)
    run("clock_to_output", check_clock_to_output, views, "func")
    run("clock_to_output_shift", check_clock_to_output, views, "shift")
    try:
        check_gds("gds", views)
    except Exception as error:
        item("gds", False, f"cannot check: {error}")

    print(f"{'FAIL' if failures else 'PASS'}  views {views}" + (f": {', '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
