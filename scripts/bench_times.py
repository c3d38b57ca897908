#!/usr/bin/env python3
# =============================================================================
# bench_times.py  -  simulated and processor time of each bench run
# =============================================================================

import argparse
import pathlib
import re
import sys

FINISH = re.compile(r"\$finish at ([0-9.]+)(ps|ns|us|ms|s);")
CPU    = re.compile(r"cpu ([0-9.]+) s on (\d+) threads")
SCALE  = {"ps": 1e-6, "ns": 1e-3, "us": 1.0, "ms": 1e3, "s": 1e6}


# A log without its finish or processor line fails the whole table, since a
# run that did not end cannot be given a time.
def times_of(log):
    text = log.read_text(errors="replace")
    finish = FINISH.findall(text)
    cpu = CPU.findall(text)
    if not finish or not cpu:
        raise ValueError(f"{log}: no finish or processor time line")
    value, unit = finish[-1]
    return float(value) * SCALE[unit], float(cpu[-1][0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", nargs="+", type=pathlib.Path, help="bench folders of sign-off runs")
    args = parser.parse_args()

    status = 0
    for folder in args.bench:
        logs = sorted(folder.glob("run.*.log"))
        if not logs:
            print(f"FAIL  {folder}: no run logs")
            status = 1
            continue
        print(f"{folder}")
        print(f"  {'Run':<16} {'Simulated (us)':>14} {'Processor (s)':>14}")
        total = 0.0
        for log in logs:
            name = log.name[len("run."):-len(".log")].replace("test=", "")
            try:
                simulated, cpu = times_of(log)
            except ValueError as error:
                print(f"FAIL  {error}")
                status = 1
                continue
            total += cpu
            print(f"  {name:<16} {simulated:>14.1f} {cpu:>14.2f}")
        print(f"  {'total':<16} {'':>14} {total:>14.2f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
