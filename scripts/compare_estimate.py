#!/usr/bin/env python3
# =============================================================================
# compare_estimate.py  -  flow estimate against sign-off slack, by class
# =============================================================================

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LATE_CHECKS = {"setup", "recovery", "output setup"}
EARLY_CHECKS = {"hold", "removal", "output hold"}
ESTIMATE_HEADER = ["side", "check", "slack", "endpoint", "startpoint"]
CLASSES = [
    ("sram_read", "SRAM read into capture registers"),
    ("within_unit", "Logic inside one unit"),
    ("between_units", "Between units, over 500 um"),
    ("formatter_port", "Formatter ports"),
    ("core_reset", "Core reset recovery and removal"),
    ("other", "Other"),
]
SPAN_LIMIT = 500.0
UNIT_PATTERN = re.compile(r"^((?:g_\w+\[\d+\]\.)*u_\w+)")


class InputError(Exception):
    pass


failures = []


def fail(item, detail):
    failures.append(item)
    print(f"FAIL  {item:<24} {detail}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
# Every row of a timing file must be read. A pin checked in more than one
# path group keeps its worst slack.
def keep_worst(table, key, slack, startpoint):
    if key not in table or slack < table[key][0]:
        table[key] = (slack, startpoint)


def read_estimate(path, label):
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ESTIMATE_HEADER:
            raise InputError(f"{path}:1: header {header} is not {ESTIMATE_HEADER}")
        for row, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{row}"
            if len(fields) != 5 or not fields[3] or not fields[4]:
                raise InputError(f"{where}: unread row of {label}: {line.rstrip()}")
            side, check, slack, endpoint, startpoint = fields
            allowed = {"max": LATE_CHECKS, "min": EARLY_CHECKS}.get(side, set())
            if check not in allowed:
                raise InputError(f"{where}: side '{side}' and check '{check}' do not belong together")
            keep_worst(rows, (side, check, endpoint), number(slack, where), startpoint)
    if not rows:
        raise InputError(f"{path}: no endpoint rows")
    return rows


def read_signoff(path, side):
    rows = {}
    worst = None
    ended = False
    with open(path) as lines:
        for row, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{row}"
            if ended:
                raise InputError(f"{where}: row after the end row")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
                worst = number(fields[2], where)
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in {"max", "min"} or fields[3] not in {"0", "1"}:
                    raise InputError(f"{where}: unread slack row: {line.rstrip()}")
                if fields[1] != side:
                    continue
                if fields[2] not in (LATE_CHECKS if side == "max" else EARLY_CHECKS):
                    raise InputError(f"{where}: check '{fields[2]}' on the {side} side")
                keep_worst(rows, (side, fields[2], fields[5]), number(fields[4], where), fields[6])
    if not ended:
        raise InputError(f"{path}: no end row, the report is incomplete")
    if not rows or worst is None:
        raise InputError(f"{path}: no {side} slack rows or no worst {side} row")
    found = min(slack for slack, _ in rows.values())
    if abs(found - worst) > 1e-6:
        raise InputError(f"{path}: worst {side} slack read as {found:.6f}, the report gives {worst:.6f}")
    return rows


# The DEF must be the layout that sign-off timed, as its report names it.
def check_layout(def_file, prefix, report):
    digest = hashlib.sha256()
    with open(def_file, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    sha = digest.hexdigest()
    if not sha.startswith(prefix):
        raise InputError(f"{def_file}: SHA-256 {sha[:16]} does not begin with {prefix}")
    inputs = json.load(open(report)).get("inputs", {})
    timed = [name for name, value in inputs.items() if name.endswith("6_final.def") and value == sha]
    if not timed:
        raise InputError(f"{report}: no 6_final.def input with SHA-256 {sha[:16]}")
    return sha, timed[0]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes


def read_def(path, sizes):
    instances = {}
    ports = set()
    section = None
    scale = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    pin = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    raise InputError(f"{path}: unread component line: {line.rstrip()}")
                name, master, x, y, orientation = match.groups()
                if master not in sizes:
                    raise InputError(f"{path}: no LEF size for {master}")
                width, height = sizes[master]
                if orientation in {"E", "W", "FE", "FW"}:
                    width, height = height, width
                instances[name.replace("\\", "")] = (master, int(x), int(y), width, height)
            elif section == "pins":
                match = pin.match(line)
                if match:
                    ports.add(match.group(1).replace("\\", ""))
    if scale is None or not instances:
        raise InputError(f"{path}: no units or no components")
    centres = {name: (master, x / scale + width / 2, y / scale + height / 2)
               for name, (master, x, y, width, height) in instances.items()}
    return centres, ports


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
def instance_of(pin_name, centres, ports):
    if "/" not in pin_name:
        if pin_name not in ports:
            raise InputError(f"port {pin_name} is not in the DEF")
        return None
    name = pin_name.rsplit("/", 1)[0]
    if name not in centres:
        raise InputError(f"instance {name} is not in the DEF")
    return name


def unit_of(instance):
    match = UNIT_PATTERN.match(instance)
    return match.group(1) if match else None


def classify(check, endpoint, startpoint, centres, ports):
    end = instance_of(endpoint, centres, ports)
    start = instance_of(startpoint, centres, ports)
    if start is not None and centres[start][0] == SRAM_MASTER:
        return "sram_read", None
    if check in {"recovery", "removal"} and start is not None and start.startswith("u_core_reset_sync."):
        return "core_reset", None
    for name, instance in ((endpoint, end), (startpoint, start)):
        if instance is None and name.startswith("fmt_"):
            return "formatter_port", None
    if start is None or end is None:
        return "other", None
    span = abs(centres[start][1] - centres[end][1]) + abs(centres[start][2] - centres[end][2])
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    if start_unit is not None and start_unit == end_unit:
        return "within_unit", span
    if span > SPAN_LIMIT:
        return "between_units", span
    return "other", span


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
def sram_pin(endpoint, centres):
    return "/" in endpoint and centres[endpoint.rsplit("/", 1)[0]][0] == SRAM_MASTER


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def figures(differences):
    if not differences:
        return None
    return (len(differences), sum(differences) / len(differences),
            percentile(differences, 0.95), max(differences))


def table(title, groups):
    width = max(len(name) for name, _ in groups) + 2
    lines = [title, "", f"{'Class':<{width}}{'Count':>7}{'Mean':>9}{'p95':>9}{'Worst':>9}"]
    for name, differences in groups:
        result = figures(differences)
        if result is None:
            lines.append(f"{name:<{width}}{0:>7}{'-':>9}{'-':>9}{'-':>9}")
        else:
            lines.append(f"{name:<{width}}{result[0]:>7}{result[1]:>+9.3f}{result[2]:>+9.3f}{result[3]:>+9.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flow estimate against sign-off slack by endpoint.")
    parser.add_argument("--signoff-slow", required=True)
    parser.add_argument("--signoff-fast", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--def-sha", required=True, help="leading hex digits of the DEF's SHA-256")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--estimate", action="append", required=True, help="LABEL=TSV")
    parser.add_argument("--near", action="append", type=float, default=[],
                        help="also table the endpoints whose sign-off slack lies below this; "
                             "the first bound sets the setup margin")
    parser.add_argument("--hold-near", action="append", type=float, default=[],
                        help="the same for hold; the first bound sets the hold margin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.near or not args.hold_near:
        parser.error("--near and --hold-near are each needed at least once")

    try:
        sha, timed = check_layout(args.def_file, args.def_sha, args.signoff_report)
        print(f"pass  layout                   {args.def_file} SHA-256 {sha[:16]}, timed by sign-off as {timed}")
        signoff = read_signoff(args.signoff_slow, "max")
        signoff.update(read_signoff(args.signoff_fast, "min"))
        estimates = {}
        for item in args.estimate:
            label, _, path = item.partition("=")
            if not label or not path:
                raise InputError(f"--estimate {item} is not LABEL=TSV")
            estimates[label] = read_estimate(path, label)
        centres, ports = read_def(args.def_file, read_sizes(args.lef))
    except (InputError, OSError) as error:
        fail("input", error)
        print(f"FAIL  comparison               {len(failures)} failures")
        return 1

    # Matching by pin and check
    for label, rows in estimates.items():
        missing = sorted(set(signoff) - set(rows))
        extra = sorted(set(rows) - set(signoff))
        matched = len(set(signoff) & set(rows))
        print(f"{'pass' if not missing and not extra else 'FAIL'}  match_{label:<18} "
              f"{matched} of {len(signoff)} sign-off endpoints matched, {len(missing)} missing, "
              f"{len(extra)} not in sign-off")
        for key in missing[:50]:
            print(f"      missing in {label}: {' '.join(key)}")
        for key in extra[:50]:
            print(f"      not in sign-off: {label}: {' '.join(key)}")
        if missing or extra:
            failures.append(f"match_{label}")
    if failures:
        print(f"FAIL  comparison               {len(failures)} failures")
        return 1

    # Classes and differences (estimate minus sign-off, positive when the
    # estimate is optimistic)
    labels = list(estimates)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    records = []
    try:
        for key in sorted(signoff):
            side, check, endpoint = key
            slack, startpoint = signoff[key]
            name, span = classify(check, endpoint, startpoint, centres, ports)
            records.append((side, check, endpoint, startpoint, name, span, slack,
                            [estimates[label][key][0] for label in labels]))
    except InputError as error:
        fail("classes", error)
        print(f"FAIL  comparison               {len(failures)} failures")
        return 1

    with open(out / "endpoints.tsv", "w") as table_file:
        table_file.write("\t".join(["side", "check", "class", "span", "signoff", *labels, "endpoint", "startpoint"]) + "\n")
        for side, check, endpoint, startpoint, name, span, slack, values in records:
            span_text = "" if span is None else f"{span:.1f}"
            table_file.write("\t".join([side, check, name, span_text, f"{slack:.6f}",
                                        *[f"{value:.4f}" for value in values], endpoint, startpoint]) + "\n")

    lines = [f"Endpoints matched: {len(records)}, every sign-off endpoint in each estimate", ""]
    sides = (("max", "slow", "setup, recovery and output setup", args.near),
             ("min", "fast", "hold, removal and output hold", args.hold_near))
    margins = {}
    for side, corner, checks, bounds in sides:
        members = [record for record in records if record[0] == side]
        worst = min(members, key=lambda record: record[6])
        lines.append(f"Worst sign-off slack, {checks}, {corner} corner: {worst[6]:+.3f} at {worst[2]}")
        lines.append("")
        for index, label in enumerate(labels):
            def differences(select):
                return [record[7][index] - record[6] for record in members if select(record)]
            groups = [(title, differences(lambda record, name=name: record[4] == name)) for name, title in CLASSES]
            for bound in bounds:
                groups.append((f"Sign-off slack < {bound:g} ns", differences(lambda record, bound=bound: record[6] < bound)))
            groups.append(("Endpoints on SRAM pins", differences(lambda record: sram_pin(record[2], centres))))
            groups.append(("All endpoints", differences(lambda record: True)))
            lines += table(f"{label}: estimate minus sign-off slack (ns), {checks}, {corner} corner", groups)
            top = max(members, key=lambda record: record[7][index] - record[6])
            lines.append(f"Worst slack of the estimate {min(record[7][index] for record in members):+.3f}; "
                         f"most optimistic {top[7][index] - top[6]:+.3f} at {top[2]} from {top[3]} "
                         f"({top[4]}, sign-off {top[6]:+.3f})")
            lines.append("")

            # Margin: the 95th percentile over the near-critical endpoints
            # outside the SRAM reads, or the worst of the SRAM endpoints if
            # larger, because every SRAM endpoint lies near the limit.
            near = bounds[0]
            logic = differences(lambda record: record[6] < near and record[4] != "sram_read")
            sram = differences(lambda record: record[4] == "sram_read" if side == "max" else sram_pin(record[2], centres))
            margins[(label, side)] = (near, figures(logic), max(sram) if sram else 0.0)
    lines.append("Margin figures (ns): the near-critical endpoints without the SRAM reads, and the worst "
                 "of the SRAM reads (setup) or of the SRAM pins (hold); the margin is the larger of p95 and SRAM")
    lines.append("")
    lines.append(f"{'Estimate':<20}{'Check':<7}{'Bound':>7}{'Count':>7}{'Mean':>9}{'p95':>9}{'Worst':>9}"
                 f"{'SRAM':>9}{'Margin':>9}")
    for (label, side), (near, logic, sram) in margins.items():
        count, mean, p95, worst = logic if logic else (0, 0.0, 0.0, 0.0)
        lines.append(f"{label:<20}{'setup' if side == 'max' else 'hold':<7}{near:>7.2f}{count:>7}{mean:>+9.3f}"
                     f"{p95:>+9.3f}{worst:>+9.3f}{sram:>+9.3f}{max(p95, sram):>+9.3f}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"pass  comparison               {len(records)} endpoints in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
