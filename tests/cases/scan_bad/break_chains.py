#!/usr/bin/env python3
# =============================================================================
# break_chains.py  -  netlist copy with two broken scan chains
# =============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift  # noqa: E402

TIED_CHAIN = 5
SHORT_CHAIN = 12


# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
def statement(text, name):
    """Span of the instance statement of NAME."""
    escaped = "\\" + name
    for candidate in (re.escape(escaped) + r"\s+\(", r"(?<=\s)" + re.escape(name) + r"\s*\("):
        match = re.search(candidate, text)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    sys.exit(f"break_chains.py: no instance {name}")


def scan_pin(text, name):
    start, end = statement(text, name)
    pin = re.search(r"\.SCD\((.*?\s*)\)", text[start:end], re.S)
    if pin is None:
        sys.exit(f"break_chains.py: {name} has no SCD connection")
    return start + pin.start(1), start + pin.end(1), pin.group(1)


def break_netlist(arguments):
    netlist = scan_shift.Netlist(arguments.netlist, scan_shift.output_pins(arguments.models))
    memo = {}
    tied = scan_shift.trace_chain(netlist, TIED_CHAIN, memo)["flops"]
    short = scan_shift.trace_chain(netlist, SHORT_CHAIN, memo)["flops"]
    if len(tied) < 4 or len(short) < 4:
        sys.exit("break_chains.py: the chains to break are too short or already broken")
    text = netlist.text

    # The middle flop of one chain takes its scan input from a constant
    target = tied[len(tied) // 2]
    start, end, _ = scan_pin(text, target)
    text = text[:start] + "1'b0" + text[end:]
    print(f"chain {TIED_CHAIN}: SCD of {target} (flop {len(tied) // 2 + 1} of {len(tied)}) tied low")

    # The middle flop of another takes its predecessor's scan input, so the
    # predecessor drops out and the chain is one flop shorter
    position = len(short) // 2
    target, skipped = short[position], short[position - 1]
    source = scan_pin(text, skipped)[2]
    start, end, _ = scan_pin(text, target)
    text = text[:start] + source + text[end:]
    print(f"chain {SHORT_CHAIN}: SCD of {target} (flop {position + 1} of {len(short)}) "
          f"joined to the scan input of {skipped}, one flop shorter")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


# -----------------------------------------------------------------------------
# Verdict on the check's report
# -----------------------------------------------------------------------------
def verify(arguments):
    lines = open(arguments.report).read().splitlines()
    failures = []
    closing = lines[-1] if lines else ""
    match = re.fullmatch(r"SCAN SHIFT FAIL \(chains failed: ([\d ]+|none);.*\)", closing)
    if not match:
        failures.append(f"the check did not fail: {closing!r}")
    elif match.group(1).split() != [str(TIED_CHAIN), str(SHORT_CHAIN)]:
        failures.append(f"chains failed: {match.group(1)}, expected {TIED_CHAIN} {SHORT_CHAIN}")
    for chain in (TIED_CHAIN, SHORT_CHAIN):
        measured = [line for line in lines if re.match(rf"\s+chain {chain}: measured length", line)]
        if not measured:
            failures.append(f"the simulation does not name chain {chain}")
        else:
            print(measured[0].strip())
    for failure in failures:
        print(f"scan-shift case: {failure}")
    print("scan-shift case: " + ("FAIL" if failures else
                                 f"PASS (chains {TIED_CHAIN} and {SHORT_CHAIN} named, no other)"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("make")
    make.add_argument("--netlist", required=True)
    make.add_argument("--models", nargs="+", required=True)
    make.add_argument("--out", required=True)
    check = commands.add_parser("verify")
    check.add_argument("report")
    arguments = parser.parse_args()
    return break_netlist(arguments) if arguments.command == "make" else verify(arguments)


if __name__ == "__main__":
    sys.exit(main())
