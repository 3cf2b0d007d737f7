#!/usr/bin/env python3
"""Main figures of the sign-off runs for the record check: signoff_record.py SIGNOFF_DIR CSV"""

import csv
import json
import sys

BLOCKS = ("dof_tile", "sylhet_dof")
FIGURES = ("bench_latency_cycles", "bench_pixels_per_clock", "cell_area_um2", "core_area_um2", "die_area_um2",
           "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
           "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_record.py SIGNOFF_DIR CSV")
    folder, path = sys.argv[1:]
    rows = []
    for block in BLOCKS:
        with open(f"{folder}/{block}/report.json") as handle:
            report = json.load(handle)
        if not report.get("verdict"):
            sys.exit(f"{block}: the report has no verdict")
        figures = report["figures"]
        for name in FIGURES:
            if name in figures:
                rows.append((block, name, f"{figures[name]:.6g}"))
    if not rows:
        sys.exit("no figures")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"{path}: {len(rows)} figures")


if __name__ == "__main__":
    main()
