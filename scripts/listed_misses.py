#!/usr/bin/env python3
# =============================================================================
# listed_misses.py  -  clock report failures against the listed misses
# =============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

parser = argparse.ArgumentParser()
parser.add_argument("--listed", default="",
                    help="checks whose failure is a listed miss, as NAME:NS comma separated")
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

# Listed checks and their figures
listed = {}
for entry in args.listed.split(","):
    entry = entry.strip()
    if not entry:
        continue
    name, _, figure = entry.partition(":")
    try:
        bound = Decimal(figure)
    except InvalidOperation:
        parser.error(f"listed check {name} has no figure in ns (NAME:NS)")
    if not name or not bound.is_finite() or bound < 0:
        parser.error(f"listed check {entry} needs a name and a figure of at least 0 ns")
    listed[name] = bound

# Printed as "%s %.3f ns, planned %.1f to %.1f" by the clock report, which
# judges the lead before rounding. A failed lead printed as the upper end
# itself is therefore above it by less than the last digit. Decimal keeps a
# lead of exactly the figure over the window a miss, where floats would put
# 0.315 - 0.3 above 0.015.
number = r"-?\d+(?:\.\d+)?"
lead_detail = re.compile(rf"\S+ ({number}) ns, planned ({number}) to ({number})")

status = 0

# A failed report must end on its count of failed checks, so that a crash or
# a cut-off report is never read as a list of misses.
for path in args.reports:
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        print(f"FAIL  {path}: {error.strerror}")
        status = 1
        continue

    failures = [line for line in lines if line.startswith("FAIL  ")]
    closing = [line for line in lines if line.strip()][-1:] or [""]
    count = re.fullmatch(r"(\d+) clock checks failed", closing[0])
    if not count or int(count.group(1)) != len(failures):
        print(f"FAIL  {path}: does not end on the count of its {len(failures)} failed checks")
        status = 1
        continue

    for line in failures:
        name, _, detail = line[len("FAIL  "):].strip().partition(" ")
        detail = " ".join(detail.split())
        if name not in listed:
            print(f"FAIL  {name} {detail} ({path})")
            status = 1
            continue

        lead = lead_detail.fullmatch(detail)
        if not lead:
            print(f"FAIL  {name} {detail} (not a lead against its plan, {path})")
            status = 1
            continue

        value, low, high = (Decimal(field) for field in lead.groups())
        excess = value - high
        if value < low:
            print(f"FAIL  {name} {detail} (below its plan, {path})")
            status = 1
        elif excess < 0:
            print(f"FAIL  {name} {detail} (inside its plan, {path})")
            status = 1
        elif excess > listed[name]:
            print(f"FAIL  {name} {detail} ({excess} ns over its plan, more than the {listed[name]} listed, {path})")
            status = 1
        else:
            print(f"MISS  {name} {detail} (listed miss, {excess} ns over its plan, {path})")

sys.exit(status)
