#!/usr/bin/env python3
# =============================================================================
# engine_runs.py  -  bench runs at other engine counts, judged
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--tests", required=True, help="bench runs that each copy must have, space separated")
parser.add_argument("--listed", default="",
                    help="listed misses, as COPY:RUN comma separated, COPY being the folder's name")
parser.add_argument("copies", nargs="+", help="folders holding RUN.log and RUN.status of one RTL copy")
args = parser.parse_args()

tests = args.tests.split()
if not tests:
    parser.error("no runs given")

listed = set()
for entry in args.listed.split(","):
    entry = entry.strip()
    if not entry:
        continue
    copy, _, test = entry.partition(":")
    if not copy or test not in tests:
        parser.error(f"listed miss {entry} must be COPY:RUN with RUN among --tests")
    listed.add((copy, test))

# Listed miss of the intake run
# The run predicts the pop of byte 479 from a shared engine's turn, which
# alternates every cycle (specification, section 3.6). A track with an engine
# of its own pops in the first cycle that the turn model allows, so two checks
# see the design exactly one cycle ahead of the prediction, and nothing else.
# Each such line must show that cycle, so that a later slot or any other
# error still fails.
error_line = re.compile(r"^\s*\d+(?:\.\d+)? ns ERROR (.*)$")
simulator_error = re.compile(r"^\s*(?:%?(?:ERROR|Error|FATAL|Fatal)\b)")
intake_misses = [
    ("on time", re.compile(r"on time: word 0 in cycle (\d+), slot released in cycle (\d+), not the same cycle"),
     lambda word, released: int(released) == int(word) - 1),
    ("pass", re.compile(r"pass: stream moves again in cycle (\d+) behind word 0 of track \d+, due in cycle (\d+)"),
     lambda moved, due: int(due) == int(moved) + 1),
]


def judge_intake_miss(errors, closing, lines):
    """Reason why a failed intake run is not the listed miss, or None"""
    others = [line.strip() for line in lines if simulator_error.match(line)]
    if others:
        return f"the simulator reports '{others[0]}'"
    if closing != f"BENCH FAIL {len(intake_misses)} errors, first: {errors[0] if errors else ''}":
        return f"ends on '{closing}', not on the {len(intake_misses)} listed errors"
    if len(errors) != len(intake_misses):
        return f"{len(errors)} error lines, not the {len(intake_misses)} listed"
    for (name, pattern, one_cycle_early), error in zip(intake_misses, errors):
        match = pattern.fullmatch(error)
        if not match:
            return f"'{error}' is not the listed {name} error"
        if not one_cycle_early(*match.groups()):
            return f"'{error}' is not one cycle ahead of the shared engine's turn"
    return None


counts = {"PASS": 0, "LISTED": 0, "FAIL": 0}


def report(verdict, name, detail):
    counts[verdict] += 1
    print(f"{verdict:<6}  {name}: {detail}")


for folder in args.copies:
    copy = Path(folder)
    for test in tests:
        name = f"{copy.name}/{test}"
        try:
            status = (copy / f"{test}.status").read_text().strip()
            lines = (copy / f"{test}.log").read_text(errors="replace").splitlines()
        except OSError as error:
            report("FAIL", name, f"{error.strerror}: {error.filename}")
            continue

        if not re.fullmatch(r"\d+", status):
            report("FAIL", name, f"exit status '{status}' unreadable")
            continue
        closing = next((line for line in reversed(lines) if line.strip()), "")
        errors = [match.group(1) for line in lines if (match := error_line.match(line))]

        if (copy.name, test) in listed:
            if status == "0" and closing == "BENCH PASS":
                report("FAIL", name, "passes, so its listed miss must be removed")
                continue
            # The bench counts its errors and exits 0, so another status
            # comes from the simulator itself
            if status != "0":
                reason = f"exit status {status}"
            elif test != "intake":
                reason = "only the intake run has a listed form"
            else:
                reason = judge_intake_miss(errors, closing, lines)
            if reason:
                report("FAIL", name, f"listed miss, but {reason}")
            else:
                report("LISTED", name, "; ".join(errors))
            continue

        if status == "0" and closing == "BENCH PASS" and not errors:
            report("PASS", name, "BENCH PASS")
        else:
            first = errors[0] if errors else closing
            report("FAIL", name, f"exit status {status}, {len(errors)} errors, first: {first}")

print(f"engine runs: {counts['PASS']} passed, {counts['LISTED']} listed misses, {counts['FAIL']} failed")
sys.exit(1 if counts["FAIL"] else 0)
