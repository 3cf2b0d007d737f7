#!/usr/bin/env python3
"""Main figures of the sign-off runs for the record check: signoff_record.py [--new-figures] CSV RUN_DIR...

Each RUN_DIR is a sign-off output folder; its report.json gives the name
under which the record check looks its figures up. A run must have passed,
or failed only because the record has no row for its name yet. With
--new-figures, for a new release whose layout moved the figures, a run
may also have failed the record check alone. Rows of other names already
in CSV are kept.
"""

import csv
import json
import os
import sys

FIGURES = ("bench_latency_cycles", "bench_pixels_per_clock", "cell_area_um2", "core_area_um2", "die_area_um2",
           "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
           "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um")


def first_record(report, new_figures=False):
    """True for a run that failed only because the record holds no row for it yet"""
    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    if failed != ["record"]:
        return False
    if new_figures:
        return True
    items = report["checks"]["record"].get("items", [])
    return len(items) == 1 and f"has no row for {report.get('name')}:" in items[0].get("text", "")


def main():
    arguments = sys.argv[1:]
    new_figures = "--new-figures" in arguments
    arguments = [argument for argument in arguments if argument != "--new-figures"]
    if len(arguments) < 2:
        sys.exit("usage: signoff_record.py [--new-figures] CSV RUN_DIR...")
    path, *folders = arguments
    rows = {}
    for folder in folders:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        name = report.get("name")
        if report.get("verdict") != "PASS" and not first_record(report, new_figures):
            sys.exit(f"{folder}: the verdict is {report.get('verdict')}, not PASS")
        if not name:
            sys.exit(f"{folder}: the report has no name")
        figures = report["figures"]
        found = [(name, figure, f"{figures[figure]:.6g}") for figure in FIGURES if figure in figures]
        if not found:
            sys.exit(f"{folder}: no figure of the record")
        rows[name] = found

    # A name's new rows take the place of its old ones; new names go last.
    out = []
    kept = 0
    if os.path.exists(path):
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["name", "figure", "value"]:
                sys.exit(f"{path}: not a record")
            for row in reader:
                if row[0] not in rows:
                    out.append(row)
                    kept += 1
                elif not any(done[0] == row[0] for done in out):
                    out.extend(rows[row[0]])
    for name in rows:
        if not any(row[0] == name for row in out):
            out.extend(rows[name])

    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(out)
    print(f"{path}: {sum(len(found) for found in rows.values())} figures of {', '.join(rows)}, "
          f"{kept} other rows kept")


if __name__ == "__main__":
    main()
