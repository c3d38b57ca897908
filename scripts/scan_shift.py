#!/usr/bin/env python3
# =============================================================================
# scan_shift.py  -  scan chain trace and shift simulation verdict
# =============================================================================
import argparse
import json
import os
import re
import sys

CHAINS = 16
FUNCTIONAL_CLOCKS = ("clk_core", "clk_rda", "clk_rdb", "clk_ring")
SCAN_CLOCK = "clk_scan"
MARGIN_CYCLES = 64

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp_\d+$")
MUX = re.compile(r"sg13g2_mux2_\d+$")


class NetlistError(Exception):
    pass


# =============================================================================
# Cell models
# =============================================================================
def output_pins(model_files):
    """Output pin names of every module in the cell and macro models."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;)]*?)\s*;", module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[module.group(1)] = names
    return outputs


# =============================================================================
# Netlist
# =============================================================================
TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind:
            found.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
    return found


class Netlist:
    """One flat module: instances with their pin nets, drivers and loads."""

    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.aliases = {}
        text = open(path).read()
        self.text = text
        self.items = tokens(text)
        self.index = 0
        self.parse()

    # --- token stream ---------------------------------------------------------
    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "", len(self.text))

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            line = self.text.count("\n", 0, item[2]) + 1
            raise NetlistError(f"line {line}: expected {value or 'more text'}, found {item[1]!r}")
        self.index += 1
        return item

    def name(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value
        if kind == "word":
            return value
        raise NetlistError(f"expected a name, found {value!r}")

    def net(self):
        """A net reference: name, name[bit], a constant or a concatenation."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            parts = self.net()
            while self.peek()[1] == ",":
                self.take(",")
                parts += self.net()
            self.take("}")
            return parts
        if kind == "constant":
            self.take()
            return [value]
        base = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()[1]
            if self.peek()[1] == ":":
                raise NetlistError(f"part select of {base} is not read")
            self.take("]")
            return [f"{base}[{bit}]"]
        return [base]

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # --- statements -----------------------------------------------------------
    def parse(self):
        self.take("module")
        self.top = self.name()
        self.skip_statement()
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.declaration(value)
            elif value == "wire":
                self.skip_statement()
            elif value == "assign":
                self.assign()
            elif kind in ("word", "escaped"):
                self.instance()
            else:
                line = self.text.count("\n", 0, self.peek()[2]) + 1
                raise NetlistError(f"line {line}: unparsed statement at {value!r}")
        if self.peek()[0] != "end":
            raise NetlistError("text after endmodule: only one flat module is read")

    def declaration(self, direction):
        self.take(direction)
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        names = [self.name()]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.name())
        self.take(";")
        for name in names:
            bits = [name] if width is None else \
                [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))

    def assign(self):
        self.take("assign")
        target = self.net()
        self.take("=")
        source = self.net()
        self.take(";")
        if len(target) != len(source):
            raise NetlistError(f"assign of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            name = f"assign {left}"
            self.cells[name] = "assign"
            self.pins[name] = {"A": right, "X": left}
            self.loads.setdefault(right, []).append((name, "A"))
            self.drivers[left] = (name, "X")

    def instance(self):
        cell = self.name()
        name = self.name()
        if cell not in self.outputs:
            raise NetlistError(f"instance {name} of {cell}, which no model defines")
        self.take("(")
        pins = {}
        while self.peek()[1] == ".":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.net()
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise NetlistError(f"instance {name} is defined twice")
        self.cells[name] = cell
        self.pins[name] = pins
        outputs = self.outputs[cell]
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                if net in self.drivers:
                    raise NetlistError(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


# =============================================================================
# Chains
# =============================================================================
def plain(name):
    """Instance name as the chain report writes it, without escapes."""
    return name[1:] if name.startswith("\\") else name


def report_name(name):
    return re.sub(r"\\([\[\]])", r"\1", name)


def read_report(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "flops", "first", "/", "last"]:
        raise NetlistError(f"{path}: the header line is missing")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)", line.strip())
        if not match:
            raise NetlistError(f"{path}, line {number}: unparsed: {line!r}")
        chain = int(match.group(1))
        if chain in rows:
            raise NetlistError(f"{path}, line {number}: chain {chain} is listed twice")
        rows[chain] = {"domain": match.group(2), "length": int(match.group(3)),
                       "first": report_name(match.group(4)), "last": report_name(match.group(5))}
    if sorted(rows) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(rows)} listed, 0 to {CHAINS - 1} expected")
    return rows


def scan_loads(netlist, net):
    """Scan inputs and scan outputs reached from NET through buffers."""
    found = []
    inversions = {net: 0}
    queue = [net]
    while queue:
        current = queue.pop()
        for inst, pin in netlist.loads.get(current, []):
            if inst == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions[current]))
                continue
            cell = netlist.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((inst, pin, inversions[current]))
            elif BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
                out = netlist.pins[inst].get("Y" if INVERTER.match(cell) else "X")
                if out is None or out in inversions:
                    continue
                inversions[out] = inversions[current] ^ (1 if INVERTER.match(cell) else 0)
                queue.append(out)
    return found


def clock_ports(netlist, net, memo):
    """Ports that reach NET backwards through the clock tree."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    driver = netlist.drivers.get(net)
    if driver is None:
        found = {"undriven"}
    elif driver[0] == "port":
        found = {driver[1]}
    else:
        inst = driver[0]
        cell = netlist.cells[inst]
        pins = netlist.pins[inst]
        if BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
            inputs = [pins.get("A")]
        elif CLOCK_GATE.match(cell):
            inputs = [pins.get("CLK")]
        elif MUX.match(cell):
            inputs = [pins.get("A0"), pins.get("A1")]
        else:
            inputs = []
        found = set()
        for source in inputs:
            found |= clock_ports(netlist, source, memo) if source else {"undriven"}
        if not inputs:
            found = {f"cell {cell}"}
    memo[net] = found
    return found


def trace_chain(netlist, index, memo):
    flops = []
    problems = []
    inverted = 0
    net = f"scan_in[{index}]"
    seen = set()
    end = None
    while end is None:
        found = scan_loads(netlist, net)
        if not found:
            where = f"after {plain(flops[-1])}" if flops else "at scan_in"
            problems.append(f"chain stops {where}: no scan input or scan_out is reached")
            end = "open"
        elif len(found) > 1:
            names = ", ".join(plain(inst) if inst != "port" else pin for inst, pin, _ in found[:4])
            where = f"after {plain(flops[-1])}" if flops else "at scan_in"
            problems.append(f"chain forks {where} into {len(found)} loads ({names})")
            end = "fork"
        else:
            inst, pin, inversion = found[0]
            inverted ^= inversion
            if inst == "port":
                end = pin
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain ends at {pin}")
            elif inst in seen:
                problems.append(f"chain loops back to {plain(inst)}")
                end = "loop"
            else:
                seen.add(inst)
                flops.append(inst)
                net = netlist.pins[inst].get("Q")
                if net is None:
                    problems.append(f"{plain(inst)} drives no net from Q")
                    end = "open"
    if inverted:
        problems.append("odd number of inverters on the chain")
    domains = {}
    for inst in flops:
        clock = netlist.pins[inst].get("CLK")
        ports = clock_ports(netlist, clock, memo) if clock else {"unconnected"}
        functional = sorted(port for port in ports if port in FUNCTIONAL_CLOCKS)
        key = "/".join(functional) if len(functional) == 1 and SCAN_CLOCK in ports else \
            "unclear (" + ", ".join(sorted(ports)) + ")"
        domains[key] = domains.get(key, 0) + 1
    return {"flops": [plain(inst) for inst in flops], "end": end, "domains": domains,
            "problems": problems}


def command_trace(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    result = {"netlist": arguments.netlist, "report": arguments.report, "problems": [], "chains": []}
    try:
        report = read_report(arguments.report)
        netlist = Netlist(arguments.netlist, output_pins(arguments.models))
    except (OSError, NetlistError) as error:
        result["problems"].append(str(error))
        json.dump(result, open(os.path.join(arguments.out, "chains.json"), "w"), indent=1)
        print(f"scan_shift.py: {error}", file=sys.stderr)
        return 1

    for index in range(CHAINS):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in netlist.ports:
                result["problems"].append(f"port {port} is not in the netlist")

    memo = {}
    chained = set()
    for index in range(CHAINS):
        traced = trace_chain(netlist, index, memo)
        row = report[index]
        problems = traced["problems"]
        length = len(traced["flops"])
        if length != row["length"]:
            problems.append(f"traced {length} flops, the report lists {row['length']}")
        if traced["flops"] and traced["flops"][0] != row["first"]:
            problems.append(f"first flop traced {traced['flops'][0]}, reported {row['first']}")
        if traced["flops"] and traced["flops"][-1] != row["last"]:
            problems.append(f"last flop traced {traced['flops'][-1]}, reported {row['last']}")
        if list(traced["domains"]) != [row["domain"]]:
            found = ", ".join(f"{key} {count}" for key, count in traced["domains"].items())
            problems.append(f"flops clocked from {found or 'nothing'}, the report gives {row['domain']}")
        chained.update(traced["flops"])
        result["chains"].append({"chain": index, "domain": row["domain"], "reported": row["length"],
                                 "traced": length, "end": traced["end"], "problems": problems,
                                 "first": traced["flops"][:1], "last": traced["flops"][-1:]})

    flops = [plain(inst) for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    loose = sorted(set(flops) - chained)
    if loose:
        result["problems"].append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:3])}")
    result["scan_flops"] = len(flops)
    result["cells"] = len(netlist.cells)

    longest = max(max(row["length"] for row in report.values()),
                  max(chain["traced"] for chain in result["chains"]))
    result["cycles"] = 2 * longest + MARGIN_CYCLES
    with open(os.path.join(arguments.out, "shift.f"), "w") as handle:
        handle.write(f"+cycles={result['cycles']}\n")
    json.dump(result, open(os.path.join(arguments.out, "chains.json"), "w"), indent=1)
    print(f"scan_shift.py: {len(netlist.cells)} cells, {len(flops)} scan flops, "
          f"{sum(len(chain['problems']) for chain in result['chains'])} chain problems, "
          f"{result['cycles']} shift cycles")
    return 0


# =============================================================================
# Verdict
# =============================================================================
def read_trace(path, cycles):
    """Per chain the driven scan_in and the sampled scan_out strings."""
    lines = open(path).read().splitlines()
    streams_in = [[] for _ in range(CHAINS)]
    streams_out = [[] for _ in range(CHAINS)]
    ended = False
    step = 0
    for number, line in enumerate(lines, start=1):
        if line.startswith("#"):
            if line.strip() == f"# end {cycles}":
                ended = True
            continue
        fields = line.split()
        if ended or len(fields) != 3 or fields[0] != str(step) \
                or not re.fullmatch(r"[01]{16}", fields[1]) or not re.fullmatch(r"[01xzXZ]{16}", fields[2]):
            raise NetlistError(f"{path}, line {number}: unparsed: {line!r}")
        for chain in range(CHAINS):
            streams_in[chain].append(fields[1][15 - chain])
            streams_out[chain].append(fields[2][15 - chain].lower())
        step += 1
    if not ended or step != cycles:
        raise NetlistError(f"{path}: {step} of {cycles} cycles written, the run did not finish")
    return ["".join(s) for s in streams_in], ["".join(s) for s in streams_out]


def measure(stream_in, stream_out, expected):
    """Measured length, mismatches and X count at the expected length.

    Cycle n's scan_out shows the scan_in bit of cycle n - L + 1 for a chain
    of L flops, once the chain is full.
    """
    cycles = len(stream_in)
    measured = None
    for length in range(1, cycles):
        if stream_out[length - 1:] == stream_in[:cycles - length + 1]:
            measured = length
            break
    mismatches = unknown = 0
    if 0 < expected < cycles:
        for step in range(expected - 1, cycles):
            seen = stream_out[step]
            if seen in "xz":
                unknown += 1
            elif seen != stream_in[step - expected + 1]:
                mismatches += 1
    return measured, mismatches, unknown, cycles - max(expected, 1) + 1


def command_check(arguments):
    problems = []
    chains = None
    try:
        chains = json.load(open(os.path.join(arguments.dir, "chains.json")))
        problems += chains["problems"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"no chain trace: {error}")

    if arguments.sim_status == 124:
        problems.append("the simulator timed out")
    elif arguments.sim_status != 0:
        problems.append(f"the simulator ended with status {arguments.sim_status}")

    streams = None
    if chains and "cycles" in chains:
        try:
            streams = read_trace(os.path.join(arguments.dir, "shift_trace.txt"), chains["cycles"])
        except (OSError, NetlistError) as error:
            problems.append(f"no shift trace: {error}")

    header = f"{'chain':<6} {'domain':<9} {'report':>6} {'traced':>6} {'measured':>8} " \
             f"{'mismatch':>8} {'x':>6} {'checked':>7}  verdict"
    print(header)
    print("-" * len(header))
    failed = []
    rows = chains["chains"] if chains else []
    for index in range(CHAINS):
        row = next((row for row in rows if row["chain"] == index), None)
        if row is None:
            print(f"{index:<6} {'?':<9} {'-':>6} {'-':>6} {'-':>8} {'-':>8} {'-':>6} {'-':>7}  FAIL (not traced)")
            failed.append(index)
            continue
        reasons = list(row["problems"])
        measured = mismatches = unknown = checked = "-"
        if streams:
            measured, mismatches, unknown, checked = measure(streams[0][index], streams[1][index], row["reported"])
            if measured != row["reported"]:
                reasons.append(f"measured length {measured or 'none'}, expected {row['reported']}")
            if mismatches or unknown:
                reasons.append(f"{mismatches} mismatches and {unknown} X at scan_out[{index}]")
        else:
            reasons.append("not simulated")
        verdict = "PASS" if not reasons else "FAIL"
        if reasons:
            failed.append(index)
        print(f"{index:<6} {row['domain']:<9} {row['reported']:>6} {row['traced']:>6} "
              f"{measured or 'none':>8} {mismatches:>8} {unknown:>6} {checked:>7}  {verdict}")
        for reason in reasons:
            print(f"       chain {index}: {reason}")

    for problem in problems:
        print(f"problem: {problem}")
    if chains and "scan_flops" in chains:
        print(f"netlist: {chains['cells']} cells, {chains['scan_flops']} scan flops, "
              f"{chains.get('cycles', '?')} shift cycles")
    if failed or problems:
        named = " ".join(str(index) for index in failed)
        print(f"SCAN SHIFT FAIL (chains failed: {named or 'none'}; netlist problems: {len(problems)})")
        return 1
    print(f"SCAN SHIFT PASS ({CHAINS} of {CHAINS} chains)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--report", required=True)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--dir", required=True)
    check.add_argument("--sim-status", type=int, required=True)
    arguments = parser.parse_args()
    return command_trace(arguments) if arguments.command == "trace" else command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
