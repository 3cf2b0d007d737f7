#!/usr/bin/env python3
"""Setup slack of every endpoint of flat timing, by class of path and stage."""

import argparse
import re
import sys

# First match wins: (class, where the path starts, where it ends). A pattern
# of None matches anything.
CLASSES = [
    ("reset", r"^rst_n$|^presetn$|reset", r"/RESET_B$|/RESET$|/SET_B$"),
    ("prepass decision", r"^u_window\.", r"^u_output\.|^u_tile\d/(fresh|first_e5|u_gate_e5|blur)"),
    ("tile: sums out to reduction", r"^u_tile\d/", r"^u_reduce\."),
    ("band into tile", r"^(?!u_tile\d/)", r"^u_tile\d/"),
    ("tile: colors and clock gates", r"^u_tile\d/", r"color_e\d|u_gate|/GATE$"),
    ("tile: weights", r"^u_tile\d/", r"weight_e\d|distance|coverage|area"),
    ("tile: Booth and carry-save tree", r"^u_tile\d/", r"early_bit|level|bit_e8|partial"),
    ("tile: final adder and sums", r"^u_tile\d/", r"final_bit|sum_e10|bit_e9|sum_data"),
    ("tile: other", r"^u_tile\d/", None),
    ("stream input", r"^s_axis_", None),
    ("stream ready", None, r"^s_axis_tready$"),
    ("output stage", None, r"^u_output\.|^m_axis_"),
    ("APB and crossings", r"^u_apb\.|^u_settings_rx\.|^u_status_tx\.|^apb_",
     None),
    ("APB and crossings", None, r"^u_apb\.|^u_settings_rx\.|^u_status_tx\.|^apb_"),
    ("SRAM read", r"^u_line_store\.gen_sram|/A_DOUT|u_sram", r"^u_line_store\.data_e3"),
    ("SRAM inputs", None, r"/A_(ADDR|DIN|BM|MEN|WEN|REN)"),
    ("window band and rotation mux", None, r"^u_window\."),
    ("prepass decision", None, r"^u_prepass\."),
    ("center path", None, r"^u_center\."),
    ("reduction", None, r"^u_reduce\."),
    ("divide", None, r"^u_divide\."),
    ("ingest and line store", None, r"^u_ingest\.|^u_line_store\."),
    ("other", None, None),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if start_pattern and (start == "-" or not re.search(start_pattern, start)):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    raise ValueError(f"no class for {start} -> {end}")


def stage(end):
    found = re.findall(r"_e(\d+)\b", end)
    return f"E{found[-1]}" if found else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoint table of flat timing (FLAT_ENDPOINTS)")
    parser.add_argument("--run", required=True, help="name of the run, for the table's title")
    parser.add_argument("--floor", type=float, default=0.10, help="slack floor in ns")
    parser.add_argument("-o", "--output")
    options = parser.parse_args()

    rows = {}
    count = 0
    with open(options.endpoints) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack", "start"]:
            sys.exit(f"slack classes: {options.endpoints} has no endpoint table header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"slack classes: unparsed line {number}: {line.strip()}")
            end, slack, start = fields
            try:
                slack = float(slack)
            except ValueError:
                sys.exit(f"slack classes: unparsed slack on line {number}: {line.strip()}")
            count += 1
            # Endpoints far from failing carry no start; they count in
            # their end's class and are never the worst of one.
            name = classify(start, end) if start != "-" else None
            if name is None:
                continue
            row = rows.setdefault(name, {"near": 0, "below": 0, "negative": 0, "worst": None})
            row["near"] += 1
            row["below"] += slack < options.floor
            row["negative"] += slack < 0
            if row["worst"] is None or slack < row["worst"][0]:
                row["worst"] = (slack, start, end)
    if not count:
        sys.exit(f"slack classes: no endpoint in {options.endpoints}")

    lines = [f"Setup slack by class, {options.run}", ""]
    widths = (32, 6, 6, 6, 8, 5)
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * 60
    lines += [rule, "  ".join(f"{title:<{width}}" for title, width in zip(
        ("Class", "Near", "Below", "Miss", "Worst", "Stage"), widths)) + "  Worst path", rule]
    for name, _, _ in CLASSES:
        row = rows.pop(name, None)
        if row is None:
            continue
        slack, start, end = row["worst"]
        cells = (name, row["near"], row["below"], row["negative"], f"{slack:+.3f}", stage(end))
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths))
                     + f"  {start} -> {end}")
    lines += [rule, "", f"{count} endpoints; Near: within the table's slack window, Below: under "
              f"{options.floor:.2f} ns, Miss: under 0."]
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w") as out:
            out.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
