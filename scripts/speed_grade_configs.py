#!/usr/bin/env python3
# =============================================================================
# speed_grade_configs.py  -  sign-off configuration copies at another clock
# =============================================================================

import argparse
import json
import pathlib
import re
import sys

# Committed configuration and its design description
CONFIGS = {
    "dibang_rwv": ("signoff/dibang_rwv.toml", "design.json"),
    "dibang_rwv_eco": ("signoff/dibang_rwv_eco.toml", "designs/dibang_rwv_eco.json"),
}

# The read clocks run 2% above one byte per three core cycles
READ_CORE_CYCLES = 2.94

DESIGN_LINE = re.compile(r'^design\s*=\s*"[^"]*"\s*$', re.M)


def set_clock(design, port, period):
    for clock in design["clocks"]:
        if clock["port"] == port:
            clock["period_ns"] = period
            clock["target_ns"] = period
            return
    sys.exit(f"{design['top']}: no clock {port} in the design description")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--out", required=True, help="folder for the copies, under build/")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.parts[0] != "build":
        sys.exit(f"{out}: the copies must be written under build/")
    out.mkdir(parents=True, exist_ok=True)
    read_period = round(READ_CORE_CYCLES * args.period, 2)

    for name, (config_path, design_path) in CONFIGS.items():
        design = json.loads(pathlib.Path(design_path).read_text())
        set_clock(design, "clk_core", args.period)
        set_clock(design, "clk_rda", read_period)
        set_clock(design, "clk_rdb", read_period)
        design_copy = out / f"{name}.json"
        design_copy.write_text(json.dumps(design, indent=1) + "\n")

        config = pathlib.Path(config_path).read_text()
        config, count = DESIGN_LINE.subn(f'design  = "{design_copy}"', config)
        if count != 1:
            sys.exit(f"{config_path}: expected one design line, found {count}")
        (out / f"{name}.toml").write_text(config)
        print(f"{out / name}.toml: clk_core {args.period} ns, read clocks {read_period} ns")


if __name__ == "__main__":
    main()
