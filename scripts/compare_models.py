#!/usr/bin/env python3
# =============================================================================
# compare_models.py  -  timing models of two releases, arc by arc
# =============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

DESIGN = "dibang_rwv"
MODES = {"func": DESIGN, "shift": f"{DESIGN}_shift"}
CORNERS = ("slow", "typ", "fast")

# Library header items that must agree before any table is compared
HEADER_ITEMS = ("time_unit", "capacitive_load_unit", "voltage_unit", "nom_process",
                "nom_voltage", "nom_temperature", "default_operating_conditions")

PIN_TEXT = ("direction", "clock", "bus_type")
PIN_NUMBERS = {
    "capacitance":      "pF",
    "rise_capacitance": "pF",
    "fall_capacitance": "pF",
    "max_capacitance":  "pF",
    "max_transition":   "ns",
}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")

LARGEST = 12


# -----------------------------------------------------------------------------
# Liberty reading
# -----------------------------------------------------------------------------
# A statement that cannot be read is recorded with its line and skipped, so
# that the rest of the file is still compared and every fault is reported.
TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<continued>\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<space>[ \t\r\f]+)
  | (?P<string>"(?:[^"\\\n]|\\\r?\n|\\.)*")
  | (?P<open_string>"[^\n]*)
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Token:
    __slots__ = ("kind", "text", "line")

    def __init__(self, kind, text, line):
        self.kind, self.text, self.line = kind, text, line


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, errors):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(Token("string", re.sub(r"\\\r?\n", "", value[1:-1]), line))
        elif kind == "open_string":
            errors.append((line, "string not closed on its line"))
        elif kind == "punct":
            tokens.append(Token(value, value, line))
        elif kind == "word":
            tokens.append(Token("word", value, line))
        elif kind == "other":
            errors.append((line, f"unexpected character {value!r}"))
        line += value.count("\n")
    tokens.append(Token("end", "", line))
    return tokens


class Reader:
    def __init__(self, tokens, errors):
        self.tokens = tokens
        self.errors = errors
        self.at = 0

    def peek(self):
        return self.tokens[self.at]

    def take(self):
        token = self.tokens[self.at]
        if token.kind != "end":
            self.at += 1
        return token

    def error(self, token, message):
        self.errors.append((token.line, message))

    # Skip the rest of a bad statement, up to a semicolon or the end of its
    # line, never past a brace.
    def recover(self):
        line = self.tokens[self.at - 1].line if self.at else 1
        while True:
            token = self.peek()
            if token.kind in ("end", "}") or token.line != line:
                return
            if token.kind == "{":
                self.take()
                self.body(Group("skipped", [], token.line))
                if self.peek().kind == "}":
                    self.take()
                return
            self.take()
            if token.kind == ";":
                return

    def arguments(self):
        args = []
        while True:
            token = self.take()
            if token.kind in ("word", "string"):
                args.append(token.text)
                token = self.take()
                if token.kind == ")":
                    return args
                if token.kind != ",":
                    return None
            elif token.kind == ")" and not args:
                return args
            else:
                return None

    def body(self, group):
        while True:
            token = self.peek()
            if token.kind in ("}", "end"):
                return
            start = self.take()
            if start.kind != "word":
                self.error(start, f"statement starts with {start.text!r}")
                self.recover()
                continue

            after = self.take()
            if after.kind == ":":
                words = []
                while self.peek().kind in ("word", "string") and self.peek().line == start.line:
                    words.append(self.take().text)
                if not words or self.peek().kind != ";":
                    self.error(start, f"attribute {start.text} is not 'name : value ;'")
                    self.recover()
                    continue
                self.take()
                group.simple.setdefault(start.text, []).append((" ".join(words), start.line))
            elif after.kind == "(":
                args = self.arguments()
                if args is None:
                    self.error(start, f"the arguments of {start.text} are not a list")
                    self.recover()
                    continue
                closing = self.peek()
                if closing.kind == "{":
                    self.take()
                    child = Group(start.text, args, start.line)
                    self.body(child)
                    if self.take().kind != "}":
                        self.error(start, f"group {start.text} is not closed")
                        return
                    group.groups.append(child)
                elif closing.kind == ";":
                    self.take()
                    group.complex.setdefault(start.text, []).append((args, start.line))
                else:
                    self.error(start, f"{start.text}(...) is followed by neither '{{' nor ';'")
                    self.recover()
            else:
                self.error(start, f"{start.text} is followed by {after.text!r}, not ':' or '('")
                self.recover()


def read_liberty(path):
    errors = []
    text = Path(path).read_text()
    reader = Reader(tokenize(text, errors), errors)
    top = Group("file", [], 1)
    reader.body(top)
    while reader.peek().kind == "}":
        reader.error(reader.take(), "closing brace without a group")
        reader.body(top)
    return top, sorted(errors)


# -----------------------------------------------------------------------------
# Model contents
# -----------------------------------------------------------------------------
def numbers(text):
    return [float(item) for item in re.split(r"[\s,]+", text.strip()) if item]


def unit_of(variable):
    return "pF" if "capacitance" in variable else "ns"


def table_rows(group, failures):
    rows = []
    for args, line in group.complex.get("values", []):
        for arg in args:
            try:
                rows.append(numbers(arg))
            except ValueError:
                failures.append((line, f"{group.kind} holds a value that is not a number"))
                return None
    return rows


def read_table(group, templates, failures):
    template = templates.get(group.name(), {"variables": [], "index": {}})
    if group.name() != "scalar" and group.name() not in templates:
        failures.append((group.line, f"{group.kind} names template {group.name()}, which is not defined"))
    variables = template["variables"]
    index = []
    for number, variable in enumerate(variables, 1):
        own = group.complex.get(f"index_{number}")
        try:
            values = numbers(",".join(own[0][0])) if own else template["index"].get(number)
        except ValueError:
            failures.append((group.line, f"{group.kind} index_{number} is not a list of numbers"))
            return None
        if values is None:
            failures.append((group.line, f"{group.kind} has no index_{number}"))
            return None
        index.append((variable, values))
    rows = table_rows(group, failures)
    if rows is None:
        return None
    return {"index": index, "rows": rows, "line": group.line}


def arc_label(timing):
    parts = [timing.get("related_pin") or "-", timing.get("timing_type") or "combinational"]
    for key in ("timing_sense", "when", "sdf_cond"):
        if timing.get(key):
            parts.append(timing[key] if key == "timing_sense" else f"{key}={timing[key]}")
    return ":".join(parts)


def read_pin(group, templates, failures):
    pin = {"kind": group.kind, "text": {}, "numbers": {}, "arcs": {}, "line": group.line}
    for name in PIN_TEXT:
        if name in group.simple:
            pin["text"][name] = group.simple[name][-1][0]
    for name in PIN_NUMBERS:
        if name in group.simple:
            value, line = group.simple[name][-1]
            try:
                pin["numbers"][name] = float(value)
            except ValueError:
                failures.append((line, f"{name} of {group.name()} is not a number"))

    # Groups with equal keys are told apart by their order in the file.
    seen = {}
    for timing in group.children("timing"):
        fields = {key: timing.simple[key][-1][0] for key in ARC_KEYS if key in timing.simple}
        label = arc_label(fields)
        seen[label] = seen.get(label, 0) + 1
        if seen[label] > 1:
            label = f"{label}#{seen[label]}"
        tables = {}
        for table in timing.groups:
            if "values" in table.complex:
                contents = read_table(table, templates, failures)
                if contents is not None:
                    tables[table.kind] = contents
        pin["arcs"][label] = {"tables": tables, "line": timing.line}
    return pin


def read_model(path):
    top, errors = read_liberty(path)
    failures = list(errors)
    libraries = top.children("library")
    if len(libraries) != 1:
        failures.append((1, f"expected one library group, found {len(libraries)}"))
        return None, failures
    library = libraries[0]

    header = {"library": library.name()}
    for item in HEADER_ITEMS:
        if item in library.simple:
            header[item] = library.simple[item][-1][0]
        elif item in library.complex:
            header[item] = ",".join(library.complex[item][-1][0])

    templates = {}
    for template in library.children("lu_table_template"):
        variables = []
        index = {}
        for number in (1, 2, 3):
            if f"variable_{number}" in template.simple:
                variables.append(template.simple[f"variable_{number}"][-1][0])
            if f"index_{number}" in template.complex:
                try:
                    index[number] = numbers(",".join(template.complex[f"index_{number}"][-1][0]))
                except ValueError:
                    failures.append((template.line, f"template {template.name()} has an index that is not numbers"))
        templates[template.name()] = {"variables": variables, "index": index}

    cells = {}
    for cell in library.children("cell"):
        pins = {}
        for group in cell.groups:
            if group.kind == "pin":
                pins[group.name()] = read_pin(group, templates, failures)
            elif group.kind == "pg_pin":
                pins[f"pg_pin:{group.name()}"] = read_pin(group, templates, failures)
            elif group.kind in ("bus", "bundle"):
                pins[group.name()] = read_pin(group, templates, failures)
                for member in group.children("pin"):
                    pins[member.name()] = read_pin(member, templates, failures)
        area = cell.simple.get("area", [("", 0)])[-1][0]
        cells[cell.name()] = {"pins": pins, "area": area}
    return {"header": header, "cells": cells}, failures


# -----------------------------------------------------------------------------
# Expected moves
# -----------------------------------------------------------------------------
def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_expected(path):
    rows, failures = [], []
    if path is None:
        return rows, failures
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return rows, [(0, f"cannot read the file: {error.strerror}")]
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 4)
        if len(fields) < 5:
            failures.append((number, "a row needs model, pin, arc, largest move and reason"))
            continue
        model, pin, arc, largest, reason = fields
        try:
            limit = float(largest)
        except ValueError:
            failures.append((number, f"largest move {largest!r} is not a number"))
            continue
        if not limit > 0 or math.isinf(limit):
            failures.append((number, f"largest move {largest} is not a positive number"))
            continue
        rows.append({"line": number, "model": pattern(model), "pin": pattern(pin), "arc": pattern(arc),
                     "limit": limit, "reason": reason, "used": 0, "largest": 0.0,
                     "text": f"{model} {pin} {arc} {largest}"})
    return rows, failures


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
class Result:
    def __init__(self, model, tolerance):
        self.model = model
        self.tolerance = tolerance
        self.failures = []
        self.compared = 0
        self.changed = 0
        self.beyond = 0
        self.expected = 0
        self.largest = {}
        self.pins = [0, 0, 0]
        self.arcs = [0, 0, 0]
        self.regridded = []

    def fail(self, kind, subject, detail):
        self.failures.append((kind, subject, detail))


def match_expected(rows, model, pin, arc, difference):
    for row in rows:
        if row["model"].match(model) and row["pin"].match(pin) and row["arc"].match(arc):
            if abs(difference) <= row["limit"]:
                row["used"] += 1
                row["largest"] = max(row["largest"], abs(difference))
                return row
    return None


def compare_values(result, rows, place, old, new, unit, point):
    pin, arc, table = place
    result.compared += 1
    difference = new - old
    if difference == 0:
        return None
    result.changed += 1
    verdict = "within"
    if abs(difference) > result.tolerance[unit]:
        result.beyond += 1
        row = match_expected(rows, result.model, pin, arc, difference)
        verdict = f"expected, line {row['line']}" if row else "FAIL"
    largest = result.largest.get(place)
    if largest is None or abs(difference) > abs(largest[3] - largest[2]):
        result.largest[place] = (point, unit, old, new, verdict)
    if verdict.startswith("expected"):
        result.expected += 1
    return difference if verdict == "FAIL" else None


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if at <= points[low + 1] or low == len(points) - 2:
            break
    span = points[low + 1] - points[low]
    share = (at - points[low]) / span if span else 0.0
    return values[low] + share * (values[low + 1] - values[low])


def evaluate(table, at):
    index = [values for _, values in table["index"]]
    if len(index) == 1:
        return interpolate(index[0], table["rows"][0], at[0])
    column = [interpolate(index[1], row, at[1]) for row in table["rows"]]
    return interpolate(index[0], column, at[0])


def compare_table(result, rows, place, old, new):
    subject = "/".join(place)
    old_variables = [variable for variable, _ in old["index"]]
    new_variables = [variable for variable, _ in new["index"]]
    old_shape = [len(values) for _, values in old["index"]]
    new_shape = [len(values) for _, values in new["index"]]
    for table, shape in ((old, old_shape), (new, new_shape)):
        wanted = [shape[1]] * shape[0] if len(shape) == 2 else [shape[0]] if shape else [1]
        if [len(row) for row in table["rows"]] != wanted:
            result.fail("table_shape", subject, f"values of line {table['line']} do not fit the index {shape}")
            return
    if old_variables != new_variables or len(old_shape) > 2:
        result.fail("table_shape", subject, f"index {old_variables} against {new_variables}")
        return

    # Another grid is compared on the older grid, with the newer table
    # interpolated there, and only the ends of each index pointwise.
    unexpected = []
    regridded = old_shape != new_shape
    if regridded:
        result.regridded.append((subject, old_shape, new_shape))
    for number, ((variable, old_index), (_, new_index)) in enumerate(zip(old["index"], new["index"]), 1):
        pairs = [(0, 0), (len(old_index) - 1, len(new_index) - 1)] if regridded else \
                [(position, position) for position in range(len(old_index))]
        for old_position, new_position in pairs:
            moved = compare_values(result, rows, place, old_index[old_position], new_index[new_position],
                                   unit_of(variable), f"index_{number}[{old_position}]")
            if moved is not None:
                unexpected.append(moved)
    for row_number, old_row in enumerate(old["rows"]):
        for column, before in enumerate(old_row):
            if regridded:
                at = [values[row_number if axis == 0 and len(old_shape) == 2 else column]
                      for axis, (_, values) in enumerate(old["index"])]
                after = evaluate(new, at)
                point = f"~[{row_number},{column}]"
            else:
                after = new["rows"][row_number][column]
                point = f"[{row_number},{column}]"
            moved = compare_values(result, rows, place, before, after, "ns", point)
            if moved is not None:
                unexpected.append(moved)
    if unexpected:
        largest = max(unexpected, key=abs)
        result.fail("value", subject, f"{len(unexpected)} values beyond tolerance, largest {largest:+.5f}")


def compare_pin(result, rows, name, old, new):
    for item in PIN_TEXT:
        if old["text"].get(item) != new["text"].get(item):
            result.fail("pin_attribute", f"{name}/{item}",
                        f"{old['text'].get(item)} against {new['text'].get(item)}")
    for item, unit in PIN_NUMBERS.items():
        if (item in old["numbers"]) != (item in new["numbers"]):
            result.fail("pin_attribute", f"{name}/{item}", "given in one release only")
            continue
        if item in old["numbers"]:
            moved = compare_values(result, rows, (name, f"pin:{item}", "-"), old["numbers"][item],
                                   new["numbers"][item], unit, "")
            if moved is not None:
                result.fail("value", f"{name}/pin:{item}", f"moved {moved:+.5f} {unit}")

    both = [label for label in old["arcs"] if label in new["arcs"]]
    result.arcs[0] += len(both)
    for label in old["arcs"]:
        if label not in new["arcs"]:
            result.arcs[1] += 1
            result.fail("arc_only_old", f"{name}/{label}", f"line {old['arcs'][label]['line']}")
    for label in new["arcs"]:
        if label not in old["arcs"]:
            result.arcs[2] += 1
            result.fail("arc_only_new", f"{name}/{label}", f"line {new['arcs'][label]['line']}")
    for label in both:
        old_tables = old["arcs"][label]["tables"]
        new_tables = new["arcs"][label]["tables"]
        for table in old_tables:
            if table not in new_tables:
                result.fail("table_only_old", f"{name}/{label}/{table}", f"line {old_tables[table]['line']}")
        for table in new_tables:
            if table not in old_tables:
                result.fail("table_only_new", f"{name}/{label}/{table}", f"line {new_tables[table]['line']}")
            else:
                compare_table(result, rows, (name, label, table), old_tables[table], new_tables[table])


def compare_models(result, rows, old, new):
    for item in ("library",) + HEADER_ITEMS:
        if old["header"].get(item) != new["header"].get(item):
            result.fail("library", item, f"{old['header'].get(item)} against {new['header'].get(item)}")

    for side, contents in (("old", old), ("new", new)):
        if DESIGN not in contents["cells"]:
            result.fail("cell_missing", DESIGN, f"no cell {DESIGN} in the {side} model")

    for cell in sorted(set(old["cells"]) | set(new["cells"])):
        if cell not in new["cells"]:
            result.fail("cell_only_old", cell, "")
            continue
        if cell not in old["cells"]:
            result.fail("cell_only_new", cell, "")
            continue
        old_pins = old["cells"][cell]["pins"]
        new_pins = new["cells"][cell]["pins"]
        for name in old_pins:
            if name not in new_pins:
                result.pins[1] += 1
                result.fail("pin_only_old", name, f"{len(old_pins[name]['arcs'])} arcs, line {old_pins[name]['line']}")
        for name in new_pins:
            if name not in old_pins:
                result.pins[2] += 1
                result.fail("pin_only_new", name, f"{len(new_pins[name]['arcs'])} arcs, line {new_pins[name]['line']}")
        for name in old_pins:
            if name in new_pins:
                result.pins[0] += 1
                compare_pin(result, rows, name, old_pins[name], new_pins[name])


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def report_model(result, old_path, new_path, old_area, new_area):
    model = result.model
    print(f"MODEL {model}  {old_path}  against  {new_path}")
    print(f"INFO  {model}  cell     {DESIGN}, area {old_area} and {new_area}")
    print(f"INFO  {model}  pins     {result.pins[0]} in both, {result.pins[1]} only in old, {result.pins[2]} only in new")
    print(f"INFO  {model}  arcs     {result.arcs[0]} in both, {result.arcs[1]} only in old, {result.arcs[2]} only in new")
    print(f"INFO  {model}  values   {result.compared} compared, {result.changed} moved, {result.beyond} beyond "
          f"tolerance, {result.expected} of them expected")
    for subject, old_shape, new_shape in result.regridded:
        print(f"INFO  {model}  regrid   {subject}  {old_shape} to {new_shape}, compared on the older grid")
    if result.largest:
        print(f"INFO  {model}  largest  pin, arc, table, point, old, new, difference, verdict")
        arcs = {}
        for (pin, arc, table), (point, unit, old, new, verdict) in result.largest.items():
            if (pin, arc) not in arcs or abs(new - old) > abs(arcs[pin, arc][4] - arcs[pin, arc][3]):
                arcs[pin, arc] = (table, point, unit, old, new, verdict)
        ranked = sorted(arcs.items(), key=lambda item: -abs(item[1][4] - item[1][3]))
        for (pin, arc), (table, point, unit, old, new, verdict) in ranked[:LARGEST]:
            print(f"      {pin:<17} {arc:<36} {table:<16} {point:<16} {old:>9.5f} {new:>9.5f} "
                  f"{new - old:>+9.5f} {unit}  {verdict}")
    for kind, subject, detail in result.failures:
        print(f"FAIL  {model}  {kind:<14} {subject}  {detail}".rstrip())
    verdict = "PASS" if not result.failures else "FAIL"
    print(f"{verdict}  {model}  summary  {len(result.failures)} failures")
    print()


def main():
    parser = argparse.ArgumentParser(description="Compare two sets of timing models arc by arc.")
    parser.add_argument("old", help="folder of the older release's models")
    parser.add_argument("new", help="folder of the newer release's models")
    parser.add_argument("--tolerance", type=float, required=True, help="largest time move in ns that passes")
    parser.add_argument("--cap-tolerance", type=float, required=True,
                        help="largest capacitance move in pF that passes")
    parser.add_argument("--expected", help="file of expected moves")
    parser.add_argument("--models", default="*", help="models to compare, as MODE/CORNER patterns")
    arguments = parser.parse_args()

    tolerance = {"ns": arguments.tolerance, "pF": arguments.cap_tolerance}
    rows, row_failures = read_expected(arguments.expected)
    expected_name = Path(arguments.expected).name if arguments.expected else "-"
    for line, message in row_failures:
        print(f"FAIL  -  expected       {expected_name}  line {line}: {message}")
    print(f"INFO  tolerance {arguments.tolerance} ns, {arguments.cap_tolerance} pF; {len(rows)} expected moves "
          f"from {expected_name}")
    print()

    selected = [pattern(item) for item in arguments.models.split(",")]
    totals = {"models": 0, "failed": 0, "compared": 0, "moved": 0, "beyond": 0}
    for mode, prefix in MODES.items():
        for corner in CORNERS:
            model = f"{mode}/{corner}"
            if not any(item.match(model) for item in selected):
                continue
            totals["models"] += 1
            result = Result(model, tolerance)
            name = f"{prefix}_{corner}.lib"
            old_path = Path(arguments.old) / name
            new_path = Path(arguments.new) / name
            contents = []
            for path in (old_path, new_path):
                if not path.is_file():
                    result.fail("missing", name, f"no model {path}")
                    contents.append(None)
                    continue
                try:
                    read, failures = read_model(path)
                except (OSError, UnicodeDecodeError) as error:
                    read, failures = None, [(0, f"cannot read the file: {error}")]
                for line, message in failures:
                    result.fail("parse", path.name, f"line {line} of {path}: {message}")
                contents.append(read)
            if all(contents):
                compare_models(result, rows, *contents)
            areas = [read["cells"].get(DESIGN, {}).get("area", "-") if read else "-" for read in contents]
            report_model(result, old_path, new_path, *areas)
            totals["failed"] += bool(result.failures)
            totals["compared"] += result.compared
            totals["moved"] += result.changed
            totals["beyond"] += result.beyond

    for row in rows:
        used = f"{row['used']} values, largest {row['largest']:.5f}" if row["used"] else "no move"
        print(f"INFO  -  expected       {expected_name}  line {row['line']:<3} {row['text']:<62} {used}")
    if totals["models"] == 0:
        print(f"FAIL  -  models         no model matches {arguments.models}")
    failed = totals["failed"] + bool(row_failures) + (totals["models"] == 0)
    verdict = "PASS" if not failed else "FAIL"
    print(f"{verdict}  models  {totals['models'] - totals['failed']} of {totals['models']} models pass; "
          f"{totals['compared']} values compared, {totals['moved']} moved, {totals['beyond']} beyond tolerance"
          + ("; expected moves file unreadable" if row_failures else ""))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
