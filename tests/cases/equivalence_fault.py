#!/usr/bin/env python3
# =============================================================================
# equivalence_fault.py  -  netlist copy with two register inputs swapped
# =============================================================================

import re
import sys

FIRST  = r"u_record_queue.fmt_rec_data[0]"
SECOND = r"u_record_queue.fmt_rec_data[12]"

source, target = sys.argv[1:3]
text = open(source).read()


def data_pin(register):
    """The D connection of the flop that holds REGISTER, and its span."""
    name = re.escape("\\" + register) + r"\$\S*"
    cell = re.search(r"\bsg13g2_s?dfrbpq?_\d\s+" + name + r"\s*\((.*?)\);", text, re.S)
    if cell is None:
        sys.exit(f"no flop for {register} in {source}")
    pin = re.search(r"\.D\(([^()]*)\)", cell.group(1))
    start = cell.start(1) + pin.start(1)
    return pin.group(1), start, start + len(pin.group(1))


first, second = data_pin(FIRST), data_pin(SECOND)
if first[0].strip() == second[0].strip():
    sys.exit(f"{FIRST} and {SECOND} load the same net")

# Later span first, so that the earlier offsets still hold
for (net, start, end), other in sorted([(first, second[0]), (second, first[0])], key=lambda x: -x[0][1]):
    text = text[:start] + other + text[end:]
open(target, "w").write(text)
print(f"D of {FIRST} ({first[0].strip()}) and {SECOND} ({second[0].strip()}) swapped")
