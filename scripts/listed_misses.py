#!/usr/bin/env python3
# =============================================================================
# listed_misses.py  -  clock report failures against the listed misses
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--listed", default="", help="checks whose failure is a listed miss, comma separated")
parser.add_argument("reports", nargs="+")
args = parser.parse_args()

listed = {name for name in args.listed.split(",") if name}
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
        name, *detail = line.split()[1:]
        if name in listed:
            print(f"MISS  {name} {' '.join(detail)} (listed miss, {path})")
        else:
            print(f"FAIL  {name} {' '.join(detail)} ({path})")
            status = 1

sys.exit(status)
