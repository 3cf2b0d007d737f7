#!/usr/bin/env python3
"""Table of the timing with and without metal fill against the sign-off, and its floors."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")


class Failure(Exception):
    pass


def read_result(path):
    """Worst setup and hold of one session, from its lines 'setup X' and 'hold Y'."""
    if not path.is_file():
        raise Failure(f"no result in {path}, see {path.with_suffix('.log')}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(setup|hold) (-?\d+\.\d+)", line.strip())
        if not match or match.group(1) in found:
            raise Failure(f"unparsed line {number} of {path}: {line!r}")
        found[match.group(1)] = float(match.group(2))
    for check in CHECKS:
        if check not in found:
            raise Failure(f"{path} gives no {check} slack")
    return found


def signoff_figures(report):
    """The sign-off's worst slack by check, mode and corner, from its report.json."""
    if not report.is_file():
        raise Failure(f"no sign-off report {report}")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report} holds no figures ({error})")
    found = {}
    for check in CHECKS:
        for mode in MODES:
            for corner in CORNERS:
                pattern = re.compile(rf"{check}_slack_{mode}_{corner}_[0-9A-Za-z]+_[0-9A-Za-z]+_ns")
                names = [name for name in figures if pattern.fullmatch(name)]
                if len(names) != 1:
                    raise Failure(f"{report} has {len(names)} figures {check}_slack_{mode}_{corner}_*_ns, not one")
                value = figures[names[0]]
                if not isinstance(value, (int, float)):
                    raise Failure(f"{report}: {names[0]} is {value!r}, not a number")
                found[check, mode, corner] = float(value)
    capacitance = [value for name, value in figures.items()
                   if re.fullmatch(r"wire_capacitance_typ_[0-9A-Za-z]+_[0-9A-Za-z]+_pf", name)]
    if len(capacitance) == 1 and isinstance(capacitance[0], (int, float)):
        found["capacitance"] = float(capacitance[0])
    return found


def net_capacitance(path):
    """Total capacitance of every net in a SPEF file, in pF, by name."""
    if not path.is_file():
        raise Failure(f"no extracted parasitics {path}")
    names = {}
    totals = {}
    unit = None
    in_map = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT (\d+(?:\.\d+)?) (PF|FF)\s*", line)
                if not match:
                    raise Failure(f"unparsed capacitance unit in {path}: {line.strip()!r}")
                unit = float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    raise Failure(f"unparsed net in {path}: {line.strip()!r}")
                if unit is None:
                    raise Failure(f"{path} gives no capacitance unit ahead of its nets")
                totals[names.get(fields[1], fields[1])] = float(fields[2]) * unit
            elif in_map and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if not totals:
        raise Failure(f"{path} holds no nets")
    return totals


def read_endpoints(path):
    if not path.is_file():
        raise Failure(f"no endpoint table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack":
        raise Failure(f"{path} has no header 'endpoint<TAB>slack'")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or not re.fullmatch(r"-?\d+\.\d+", fields[1]):
            raise Failure(f"unparsed line {number} of {path}: {line!r}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise Failure(f"{path} lists no endpoint")
    return slacks


def signed(value):
    return f"{value:+.3f}"


def apart_text(value):
    return "0.0000" if abs(value) < 0.00005 else f"{value:+.4f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the sessions, LEVEL/READING/MODE_CORNER.txt")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off runs, LEVEL/report.json")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--setup-floor", type=float, required=True)
    parser.add_argument("--hold-floor", type=float, required=True)
    parser.add_argument("--agreement", type=float, required=True)
    parser.add_argument("--endpoints", type=int, default=100)
    options = parser.parse_args()

    failures = []
    rows = []
    capacitance_rows = []
    losses = {}

    for level in options.levels:
        try:
            signoff = signoff_figures(options.signoff / level / "report.json")
        except Failure as failure:
            failures.append(str(failure))
            signoff = {}

        results = {}
        for reading in ("unfilled", "filled"):
            for mode in MODES:
                for corner in CORNERS:
                    try:
                        results[reading, mode, corner] = read_result(options.dir / level / reading / f"{mode}_{corner}.txt")
                    except Failure as failure:
                        failures.append(str(failure))

        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    without = results.get(("unfilled", mode, corner), {}).get(check)
                    with_fill = results.get(("filled", mode, corner), {}).get(check)
                    reference = signoff.get((check, mode, corner))
                    floor = {("setup", "slow"): options.setup_floor, ("hold", "fast"): options.hold_floor}.get((check, corner))
                    apart = without - reference if None not in (without, reference) else None
                    verdict = []
                    if apart is not None and abs(apart) > options.agreement:
                        verdict.append("apart")
                        failures.append(f"{level} {mode} {corner} {check} without fill {signed(without)} ns is"
                                        f" {abs(apart):.3f} ns from the sign-off's {signed(reference)} ns,"
                                        f" over {options.agreement:.2f} ns")
                    if floor is not None and with_fill is not None and with_fill < floor:
                        verdict.append("below floor")
                        failures.append(f"{level} {mode} {corner} {check} with fill {signed(with_fill)} ns is below"
                                        f" the floor of {signed(floor)} ns")
                    if None in (without, with_fill, reference):
                        verdict.append("no figure")
                    rows.append([
                        level, mode, corner, check,
                        "-" if reference is None else signed(reference),
                        "-" if without is None else signed(without),
                        "-" if apart is None else apart_text(apart),
                        "-" if with_fill is None else signed(with_fill),
                        "-" if None in (without, with_fill) else signed(with_fill - without),
                        "-" if floor is None else signed(floor),
                        ", ".join(verdict) or ("met" if floor is not None else "-"),
                    ])

        # The fill must show in the extraction, or the reading with fill is
        # that of the layout without it.
        try:
            without = net_capacitance(options.dir / level / "unfilled" / "extracted.spef")
            with_fill = net_capacitance(options.dir / level / "filled" / "extracted.spef")
            if set(without) != set(with_fill):
                raise Failure(f"{level}: the extractions with and without fill hold different nets,"
                              f" such as {sorted(set(without) ^ set(with_fill))[0]}")
            total_without = sum(without.values())
            total_with = sum(with_fill.values())
            gain, net = max((with_fill[name] - without[name], name) for name in without)
            typical = signoff.get("capacitance")
            capacitance_rows.append([level, "-" if typical is None else f"{typical:.3f}",
                                     f"{total_without:.3f}", f"{total_with:.3f}",
                                     f"{100 * (total_with / total_without - 1):+.2f}%",
                                     net, f"{1000 * without[net]:.2f}", f"{1000 * with_fill[net]:.2f}"])
            if total_with <= total_without or gain <= 0:
                raise Failure(f"{level}: the fill adds no capacitance ({total_without:.3f} pF without,"
                              f" {total_with:.3f} pF with), so it was not extracted")
        except Failure as failure:
            failures.append(str(failure))

        # the worst setup endpoints of slow func with fill
        try:
            without = read_endpoints(options.dir / level / "unfilled" / "endpoints.tsv")
            with_fill = read_endpoints(options.dir / level / "filled" / "endpoints.tsv")
            if set(without) != set(with_fill):
                raise Failure(f"{level}: the readings with and without fill time different endpoints,"
                              f" such as {sorted(set(without) ^ set(with_fill))[0]}")
            worst = sorted(with_fill, key=lambda name: (with_fill[name], name))[:options.endpoints]
            losses[level] = [(name, without[name], with_fill[name], without[name] - with_fill[name]) for name in worst]
        except Failure as failure:
            failures.append(str(failure))

    table = rst_table(
        ["Level", "Mode", "Corner", "Check", "Sign-off", "Without fill", "Apart", "With fill", "Change", "Floor", "Verdict"],
        rows)
    text = [
        "Worst slack (ns) of each level, mode and corner: the sign-off's figure, this reading without fill and its",
        f"difference from the sign-off (at most {options.agreement:.2f} ns), the reading with the fill as grounded",
        "metal and its change, and the floor of the reading with fill.",
        "",
        table,
        "",
        "Capacitance of all nets (pF) as extracted, before the corners' scale, with the sign-off's typical figure,",
        "and the net that the fill loads most (fF):",
        "",
        rst_table(["Level", "Sign-off", "Without fill", "With fill", "Change", "Net", "Without", "With"],
                  capacitance_rows),
        "",
    ]
    (options.dir / "table.txt").write_text("\n".join(text))
    print("\n".join(text))

    for level, worst in losses.items():
        loss = [row[3] for row in worst]
        summary = (f"{level}: the {len(worst)} worst setup endpoints of func at slow with fill lose"
                   f" {sum(loss) / len(loss):.3f} ns on average and {max(loss):.3f} ns at most")
        endpoint_rows = [[name, f"{without:+.4f}", f"{with_fill:+.4f}", f"{lost:+.4f}"]
                         for name, without, with_fill, lost in worst]
        (options.dir / f"endpoints_{level}.txt").write_text(
            summary + "\n\n" + rst_table(["Endpoint", "Without fill", "With fill", "Loss"], endpoint_rows) + "\n")
        print(summary)

    for failure in failures:
        print(f"fill timing: FAIL {failure}")
    if failures:
        return 1
    print(f"fill timing: passed, see {options.dir / 'table.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
