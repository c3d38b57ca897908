#!/usr/bin/env python3
# =============================================================================
# power_window.py  -  sustained-window power configurations and summary
# =============================================================================

import argparse
import json
import pathlib
import sys

START_FIGURE = "sustained_start_ns"
END_FIGURE   = "sustained_end_ns"


# -----------------------------------------------------------------------------
# Configuration copies
# -----------------------------------------------------------------------------
# Each copy is the configuration with its [power] table, if any, taken out and
# a window for the given run length put in. The committed file stays as it is.
def without_power(text):
    lines = text.splitlines(keepends=True)
    out = []
    inside = False
    found = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("["):
            inside = stripped == "[power]"
            found += inside
        if not inside:
            out.append(line)
    if found > 1:
        sys.exit("more than one [power] table")
    return "".join(out), found


def write_configs(config, pairs_list, out):
    text, _ = without_power(pathlib.Path(config).read_text())
    out.mkdir(parents=True, exist_ok=True)
    for pairs in pairs_list:
        workload = "test=workload" if pairs == 8 else f"+test=workload +pairs_per_track={pairs}"
        window = (f"\n# Sustained traffic of the workload run, {pairs} pairs per track\n"
                  f"[power]\n"
                  f"workload = \"{workload}\"\n"
                  f"from_ns  = \"{START_FIGURE}\"\n"
                  f"to_ns    = \"{END_FIGURE}\"\n")
        name = out / f"window_p{pairs}.toml"
        name.write_text(text + window)
        print(name)


# The whole workload run, measured beside the goal's window
def write_whole(config, out):
    text, found = without_power(pathlib.Path(config).read_text())
    if not found:
        sys.exit(f"{config} has no [power] table, so its power is already the whole run's")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(out)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# Every run must have passed its power check with a figure, or the summary
# fails.
def power_of(report):
    data = json.loads(pathlib.Path(report).read_text())
    check = data["checks"]["power"]
    figures = check["figures"]
    total = [item["text"] for item in check["items"] if item["name"] == "total"]
    if check["status"] != "pass" or "power_mw" not in figures or not total:
        raise ValueError(f"{report}: power check {check['status']} without a figure")
    return figures["power_mw"]["value"], figures["workload_ns"]["value"], total[0]


def summarize(reports, limit_pct):
    rows = []
    status = 0
    for entry in reports:
        pairs, report = entry.split("=", 1)
        try:
            power, window, text = power_of(report)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {pairs} pairs: {error}")
            status = 1
            continue
        rows.append((int(pairs), power, window, text))

    print(f"{'Pairs':>5}  {'Window (ns)':>12}  {'Power (mW)':>10}  Item")
    for pairs, power, window, text in sorted(rows):
        print(f"{pairs:>5}  {window:>12.1f}  {power:>10.3f}  {text}")
    if len(rows) < 2:
        print("FAIL  fewer than two runs to compare")
        return 1

    low = min(row[1] for row in rows)
    high = max(row[1] for row in rows)
    spread = 100.0 * (high - low) / low
    verdict = "PASS" if spread <= limit_pct and status == 0 else "FAIL"
    print(f"{verdict}  spread {spread:.2f}% over {len(rows)} runs (bound {limit_pct}%)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    configs = commands.add_parser("configs")
    configs.add_argument("--config", required=True)
    configs.add_argument("--pairs", type=int, nargs="+", required=True)
    configs.add_argument("--out", type=pathlib.Path, required=True)
    whole = commands.add_parser("whole")
    whole.add_argument("--config", required=True)
    whole.add_argument("--out", type=pathlib.Path, required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--limit-pct", type=float, default=1.0)
    summary.add_argument("reports", nargs="+", help="PAIRS=report.json")
    args = parser.parse_args()

    if args.command == "configs":
        write_configs(args.config, args.pairs, args.out)
        return 0
    if args.command == "whole":
        write_whole(args.config, args.out)
        return 0
    return summarize(args.reports, args.limit_pct)


if __name__ == "__main__":
    sys.exit(main())
