#!/usr/bin/env python3
"""Table of the tile's power runs: tile_power_table.py --out FILE RUN_DIR..."""

import argparse
import json
import os
import re
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_run(folder):
    with open(os.path.join(folder, "dof_tile.json")) as handle:
        design = json.load(handle)
    period = float(design["clocks"][0]["period_ns"])
    bench = design["bench"]
    if bench["top"] == "dof_tile_replay_tb":
        match = re.search(r"\+tile=([0-5])\b", bench["plusargs"][0])
        if not match:
            raise ValueError(f"{folder}: the replay bench names no instance")
        label = f"u_tile{match.group(1)}"
    elif bench["top"] == "dof_tile_tb":
        label = "own bench"
    else:
        raise ValueError(f"{folder}: unknown bench {bench['top']}")
    expected = run_name(bench["plusargs"][0])

    report_path = os.path.join(folder, "run", "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if power is None:
        raise ValueError(f"{report_path}: no power check")
    if power.get("status") != "pass":
        raise ValueError(f"{report_path}: power check {power.get('status')}")
    items = {item["name"]: item.get("text", "") for item in power.get("items", [])}
    total = items.get("total", "")
    if f"on the run {expected}," not in total:
        raise ValueError(f"{report_path}: power comes from another run than {expected}: {total!r}")
    clock = items.get("period/clk", "")
    match = re.search(r"runs clk at ([0-9.]+) ns", clock)
    if not match or abs(float(match.group(1)) - period) > 0.0005:
        raise ValueError(f"{report_path}: the workload's clock is not {period:g} ns: {clock!r}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{report_path}: no power_mw figure")
    return label, period, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    figures = {}
    failed = False
    for folder in args.runs:
        try:
            label, period, figure = read_run(folder)
        except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
            print(f"tile power: {error}")
            failed = True
            continue
        if (label, period) in figures:
            print(f"tile power: {folder}: a second run of {label} at {period:g} ns")
            failed = True
        figures[(label, period)] = figure
    if failed:
        sys.exit(1)

    labels = ["own bench"] + [f"u_tile{index}" for index in range(6)]
    periods = sorted({period for _, period in figures})
    missing = [f"{label} at {period:g} ns" for period in periods for label in labels if (label, period) not in figures]
    if missing:
        sys.exit("tile power: no run of " + ", ".join(missing))

    # highest instance at each period, which the configuration should use
    highest = {period: max(labels[1:], key=lambda label: figures[(label, period)]) for period in periods}
    header = ["Bench"] + [f"{period:g} ns (mW)" for period in periods]
    rows = [[label] + [f"{figures[(label, period)]:.3f}" for period in periods] for label in labels]
    rows.append(["highest instance"] + [highest[period] for period in periods])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for period in periods:
        print(f"tile power at {period:g} ns: {highest[period]} highest, {figures[(highest[period], period)]:.3f} mW "
              f"against {figures[('own bench', period)]:.3f} mW on the own bench")


if __name__ == "__main__":
    main()
