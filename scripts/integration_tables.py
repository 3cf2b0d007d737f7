#!/usr/bin/env python3
"""Figures of the integration notes: extract them from a build, write the notes' tables, and check both."""

import argparse
import csv
import difflib
import hashlib
import json
import re
import sys
from pathlib import Path

BLOCKS = ["dof_tile", "sylhet_dof"]
TOP, TILE = "sylhet_dof", "dof_tile"
CORNERS = ["slow", "typ", "fast"]
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# the supply of each corner, by the names of the kit's libraries
CORNER_VOLTS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
RUN_ROLES = ["dof_tile", "sylhet_dof", "flat", "tile_power", "handoff", "halo", "selftest_power", "shift_power"]
TILE_INSTANCES = [f"u_tile{index}" for index in range(6)]
ORIENTATIONS = ["R0", "MX", "MY", "R180"]

RECORD = "runs/handoff_figures.json"
SIGNOFF_RECORD = "runs/signoff.csv"
RELEASES = "runs/releases.csv"
GENERATED = "doc/generated"
FLAT_TABLE = "doc/generated/flat_timing.rst"
POWER_COLUMNS = ["block", "corner", "leakage_mw", "clk_energy_pj", "pclk_energy_pj", "reference_mw", "reference",
                 "readback_mw", "difference_pct"]
HALO_COLUMNS = ["orientation", "window", "rules", "violations"]
RELEASE_COLUMNS = ["release", "commit", "period_ns", "pins_moved", "clk_slow_ns", "clk_typ_ns", "clk_fast_ns",
                   "clk_run", "power_mw", "power_run", "note", "source"]


class Unusable(Exception):
    """A source that is missing or can't be read."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unusable(f"{path}: not JSON ({error})")


def read_csv(path, columns):
    rows = list(csv.DictReader(read_text(path).splitlines()))
    with open(path) as stream:
        header = next(csv.reader(stream), [])
    if header != columns:
        raise Unusable(f"{path}: columns {','.join(header)}, expected {','.join(columns)}")
    if not rows:
        raise Unusable(f"{path}: no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            raise Unusable(f"{path}:{number}: {len(columns)} columns expected")
    return rows


def number(text, where, kind=float):
    try:
        return kind(text)
    except (TypeError, ValueError):
        raise Unusable(f"{where}: '{text}' is not a number")


# Extraction

class Record:
    def __init__(self, runs):
        self.runs = runs
        self.figures = {}

    def add(self, name, value, unit, run, source, field=None):
        if name in self.figures:
            raise Unusable(f"{source}: {name} found twice")
        entry = {"value": value, "unit": unit, "run": run, "source": str(source)}
        if field:
            entry["field"] = field
        self.figures[name] = entry


def figure_of(report, key, path):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Unusable(f"{path}: no figure {key}")
    return value


def check_items(report, check, path):
    entry = report.get("checks", {}).get(check)
    if entry is None:
        raise Unusable(f"{path}: no check {check}")
    return {item["name"]: item for item in entry.get("items", [])}


def extract_signoff(record, block, handoff):
    path = Path(handoff) / "signoff" / block / "report.json"
    report = read_json(path)
    run = record.runs[block]
    if report.get("top") != block:
        raise Unusable(f"{path}: the report's top is {report.get('top')}, not {block}")
    for key in ("name", "verdict"):
        if not isinstance(report.get(key), str):
            raise Unusable(f"{path}: no {key}")
        record.add(f"{block}.{'report_name' if key == 'name' else key}", report[key], "", run, path, key)
    statuses = [check.get("status") for check in report.get("checks", {}).values()]
    if not statuses:
        raise Unusable(f"{path}: no checks")
    record.add(f"{block}.checks_passed", statuses.count("pass"), "", run, path, "checks")
    record.add(f"{block}.checks_not_applicable", statuses.count("n/a"), "", run, path, "checks")
    record.add(f"{block}.checks_open", len(statuses) - statuses.count("pass") - statuses.count("n/a"), "", run,
               path, "checks")

    units = {"_ns": "ns", "_mw": "mW", "_um2": "um2", "_um": "um", "_pct": "%", "_cells": ""}
    keys = ["period_ns", "power_mw", "leakage_power_mw", "setup_slack_ns", "hold_slack_ns", "die_width_um",
            "die_height_um", "die_area_um2", "core_area_um2", "cell_area_um2", "placed_cells", "utilisation_pct"]
    if block == TOP:
        keys += ["period_pclk_ns", "macro_power_mw"]
    for key in keys:
        unit = next((text for suffix, text in units.items() if key.endswith(suffix)), "")
        record.add(f"{block}.{key}", figure_of(report, key, path), unit, run, path, f"figures.{key}")

    clocks = ["clk", "pclk"] if block == TOP else ["clk"]
    for clock in clocks:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{CORNER_NAMES[corner]}_ns"
            record.add(f"{block}.arrival.{clock}.{corner}", figure_of(report, key, path), "ns", run, path,
                       f"figures.{key}")

    # static drop of each net, from the items of the ir check
    items = check_items(report, "ir", path)
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        if item is None:
            raise Unusable(f"{path}: the ir check has no item drop/{net}")
        found = re.match(r"\s*([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at ", item.get("text", ""))
        if not found:
            raise Unusable(f"{path}: can't read the ir item drop/{net}: '{item.get('text')}'")
        field = f"checks.ir.items.drop/{net}"
        record.add(f"{block}.drop.{net}.pct", float(found.group(1)), "%", run, path, field)
        record.add(f"{block}.drop.{net}.limit_pct", float(found.group(2)), "%", run, path, field)
        record.add(f"{block}.drop.{net}.mv", float(found.group(3)), "mV", run, path, field)

    # goals, such as the period and the power
    for name, item in check_items(report, "goals", path).items():
        found = re.match(r"\s*\S+ \(at (most|least) ([-\d.e+]+)\)", item.get("text", ""))
        if not found:
            raise Unusable(f"{path}: can't read the goal {name}: '{item.get('text')}'")
        record.add(f"{block}.goal.{name}", float(found.group(2)), found.group(1), run, path,
                   f"checks.goals.items.{name}")

    # the corner and supply of the power figure
    total = check_items(report, "power", path).get("total", {}).get("text", "")
    found = re.search(r"corner (\w+?_(\d+)p(\d+)V_\w+)", total)
    if not found:
        raise Unusable(f"{path}: the power check names no corner: '{total}'")
    record.add(f"{block}.power_corner", found.group(1), "", run, path, "checks.power.items.total")
    record.add(f"{block}.supply_v", float(f"{found.group(2)}.{found.group(3)}"), "V", run, path,
               "checks.power.items.total")
    if block == TOP:
        notes = " ".join(report["checks"]["power"].get("notes", []))
        found = re.search(rf"each {TILE} counts with the ([\d.]+) mW of its own run", notes)
        if not found:
            raise Unusable(f"{path}: the power check does not say what each tile counts with")
        record.add(f"{block}.power_tile_counted_mw", float(found.group(1)), "mW", run, path, "checks.power.notes")


def extract_tile_power(record, tile_power):
    period = record.figures[f"{TILE}.period_ns"]["value"]
    folder = Path(tile_power) / f"{period:g}ns"
    run = record.runs["tile_power"]
    for bench in ["own"] + TILE_INSTANCES:
        path = folder / bench / "run" / "report.json"
        report = read_json(path)
        items = check_items(report, "power", path)
        if report["checks"]["power"].get("status") != "pass":
            raise Unusable(f"{path}: the power check did not pass")
        clock = items.get("period/clk", {}).get("text", "")
        found = re.search(r"runs clk at ([\d.]+) ns", clock)
        if not found or abs(float(found.group(1)) - period) > 0.0005:
            raise Unusable(f"{path}: the bench does not run clk at {period:g} ns: '{clock}'")
        record.add(f"tile_power.{bench}_mw", figure_of(report, "power_mw", path), "mW", run, path,
                   "figures.power_mw")
    counted = record.figures[f"{TOP}.power_tile_counted_mw"]["value"]
    own = record.figures["tile_power.own_mw"]["value"]
    if abs(own - counted) > 0.005:
        raise Unusable(f"{folder}/own: {own:.2f} mW on the own bench, but the top's sign-off counts each tile "
                       f"with {counted:.2f} mW")


def read_readback(path):
    figures = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[1] not in ("slack_max", "slack_min"):
            raise Unusable(f"{path}:{line_number}: can't read '{line}'")
        key = (words[0], words[1])
        if key in figures:
            raise Unusable(f"{path}:{line_number}: {words[0]} {words[1]} given twice")
        figures[key] = number(words[2], f"{path}:{line_number}")
    if not figures:
        raise Unusable(f"{path}: no figures")
    return figures


def extract_readback(record, check_dir):
    run = record.runs["handoff"]
    for corner in CORNERS:
        parent_path = Path(check_dir) / f"parent_{corner}.txt"
        flat_path = Path(check_dir) / f"flat_{corner}.txt"
        parent, flat = read_readback(parent_path), read_readback(flat_path)
        if set(parent) != set(flat):
            raise Unusable(f"{parent_path} and {flat_path} give other ports: "
                           f"{sorted(set(parent) ^ set(flat))}")
        for (label, kind), value in parent.items():
            record.add(f"readback.{corner}.{label}.{kind}.view", value, "ns", run, parent_path)
            record.add(f"readback.{corner}.{label}.{kind}.flat", flat[(label, kind)], "ns", run, flat_path)


def liberty_insertion(path):
    """Largest value of each clock pin's max_clock_tree_path tables."""
    text = read_text(path)
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
    found = {}
    for match in re.finditer(r"timing_type\s*:\s*max_clock_tree_path\s*;", text):
        owner = [name for start, name in pins if start < match.start()]
        if not owner:
            raise Unusable(f"{path}: a max_clock_tree_path outside any pin")
        end = text.find("timing", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        values = [float(value) for group in re.findall(r'values\s*\(\s*"([^"]*)"', body)
                  for value in group.split(",")]
        if not values:
            raise Unusable(f"{path}: the max_clock_tree_path of {owner[-1]} has no values")
        found[owner[-1]] = max(found.get(owner[-1], float("-inf")), max(values))
    if "clk" not in found:
        raise Unusable(f"{path}: no max_clock_tree_path at clk")
    return found


def liberty_capacitance(path, pin):
    text = read_text(path)
    found = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{(.*?)\n\s*(?:timing|internal_power)\b", text, re.S)
    value = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", found.group(1)) if found else None
    if not value:
        raise Unusable(f"{path}: no capacitance on pin {pin}")
    return float(value.group(1))


def extract_views(record, handoff):
    for block in BLOCKS:
        for corner in CORNERS:
            path = Path(handoff) / f"{block}_{corner}.lib"
            for pin, value in sorted(liberty_insertion(path).items()):
                record.add(f"views.{block}.{corner}.{pin}.max_clock_tree_path", value, "ns", record.runs[block],
                           path, "largest value of the max_clock_tree_path tables")
                record.add(f"view_pins.{block}.{corner}.{pin}.capacitance", liberty_capacitance(path, pin), "pF",
                           record.runs[block], path, f"capacitance of pin {pin}")


def extract_views_power(record, check_dir):
    path = Path(check_dir) / "power.csv"
    seen = set()
    for line, row in enumerate(read_csv(path, POWER_COLUMNS), 2):
        where = f"{path}:{line}"
        block, corner = row["block"], row["corner"]
        if block not in BLOCKS or corner not in CORNERS:
            raise Unusable(f"{where}: unknown block or corner {block} {corner}")
        if (block, corner) in seen:
            raise Unusable(f"{where}: a second row of {block} at {corner}")
        seen.add((block, corner))
        for column in POWER_COLUMNS[2:]:
            if column == "reference":
                value, unit = row[column], ""
                if not value:
                    raise Unusable(f"{where}: no reference")
            elif column == "pclk_energy_pj" and block == TILE and row[column] in ("", "-"):
                continue
            else:
                value, unit = number(row[column], f"{where}, {column}"), column.rsplit("_", 1)[1]
            record.add(f"views_power.{block}.{corner}.{column}", value, {"mw": "mW", "pj": "pJ", "pct": "%"}.get(
                unit, unit), record.runs["handoff"], path, column)
    missing = [f"{block} at {corner}" for block in BLOCKS for corner in CORNERS if (block, corner) not in seen]
    if missing:
        raise Unusable(f"{path}: no row of {', '.join(missing)}")


EDGES = ["north", "east", "south", "west"]


# result.csv holds a row for each orientation, edge window and rule of the
# DRC, and summary.txt the halo and the verdict of the whole check.
def extract_halo(record, halo):
    summary_path = Path(halo) / "summary.txt"
    summary = read_text(summary_path)
    width = re.search(r"^Halo check of \S+ with a halo of ([\d.]+) um$", summary, re.M)
    verdict = re.search(r"^halo check: (PASS|FAIL)$", summary, re.M)
    findings = re.search(r"^own checks \([^)]*\): (\d+) findings?$", summary, re.M)
    if not width or not verdict or not findings:
        raise Unusable(f"{summary_path}: no halo, own findings or verdict")
    if verdict.group(1) != "PASS":
        raise Unusable(f"{summary_path}: the halo check failed")
    record.add("halo.width_um", float(width.group(1)), "um", record.runs["halo"], summary_path, "halo")
    record.add("halo.own_findings", int(findings.group(1)), "", record.runs["halo"], summary_path, "own checks")
    path = Path(halo) / "result.csv"
    rules, violations = {}, {}
    for line, row in enumerate(read_csv(path, HALO_COLUMNS), 2):
        where = f"{path}:{line}"
        key = (row["orientation"], row["window"])
        if key[0] not in ORIENTATIONS or key[1] not in EDGES:
            raise Unusable(f"{where}: window {key[0]} {key[1]} unknown")
        rules[key] = rules.get(key, 0) + 1
        violations[key] = violations.get(key, 0) + number(row["violations"], f"{where}, violations", int)
    missing = [f"{orientation} {edge}" for orientation in ORIENTATIONS for edge in EDGES
               if (orientation, edge) not in rules]
    if missing:
        raise Unusable(f"{path}: no rows of the windows {', '.join(missing)}")
    for orientation in ORIENTATIONS:
        for edge in EDGES:
            base = f"halo.{orientation}.{edge}"
            record.add(f"{base}.rules", rules[(orientation, edge)], "", record.runs["halo"], path, "rules")
            record.add(f"{base}.violations", violations[(orientation, edge)], "", record.runs["halo"], path,
                       "violations")


def extract_spares(record, handoff):
    for block in BLOCKS:
        path = Path(handoff) / f"{block}.spares.csv"
        rows = list(csv.DictReader(read_text(path).splitlines()))
        if not rows or not {"group", "role", "state"} <= set(rows[0]):
            raise Unusable(f"{path}: no spare rows with group, role and state")
        counts = {}
        for line, row in enumerate(rows, 2):
            if row["role"] == "spare":
                if row["state"] not in ("free", "used"):
                    raise Unusable(f"{path}:{line}: state '{row['state']}'")
                counts[(row["group"], row["state"])] = counts.get((row["group"], row["state"]), 0) + 1
            elif row["role"] != "tie":
                raise Unusable(f"{path}:{line}: role '{row['role']}'")
        if not counts:
            raise Unusable(f"{path}: no spare")
        for group in sorted({group for group, _ in counts}):
            for state in ("free", "used"):
                record.add(f"spares.{block}.{group}.{state}", counts.get((group, state), 0), "", record.runs[block],
                           path, "state")


def extract_manifest(record, handoff):
    path = Path(handoff) / "manifest.txt"
    lines = read_text(path).splitlines()
    run = f"{record.runs[TILE]}, {record.runs[TOP]}"
    header = {line.split(" ", 1)[0]: line.split(" ", 1)[1] for line in lines if line.startswith(("commit ", "tree "))}
    if set(header) != {"commit", "tree"}:
        raise Unusable(f"{path}: no commit or tree line")
    record.add("manifest.commit", header["commit"][:7], "", run, path, "commit")
    record.add("manifest.tree", header["tree"].split(",")[0], "", run, path, "tree")
    try:
        start = lines.index("# file, bytes, SHA-256, made by") + 1
    except ValueError:
        raise Unusable(f"{path}: no file list")
    for line_number, line in enumerate(lines[start:], start + 1):
        words = line.split("\t")
        if len(words) != 4 or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
            raise Unusable(f"{path}:{line_number}: can't read '{line}'")
        name, size = words[0], number(words[1], f"{path}:{line_number}", int)
        listed = Path(handoff) / name
        if not listed.is_file() or listed.stat().st_size != size:
            raise Unusable(f"{path}:{line_number}: {name} is missing or not {size} bytes")
        record.add(f"manifest.files.{name}.bytes", size, "bytes", run, path)
        record.add(f"manifest.files.{name}.sha256", words[2][:12], "", run, path)
        record.add(f"manifest.files.{name}.made_by", words[3], "", run, path)
    if not any(name.startswith("manifest.files.") for name in record.figures):
        raise Unusable(f"{path}: lists no file")


def extract_flat(record, flat_report):
    if not Path(flat_report).is_file():
        raise Unusable(f"{flat_report} is missing")
    record.add("flat.report_sha256", sha256(flat_report)[:12], "", record.runs["flat"], flat_report)


def extract_power_modes(record, power_modes):
    """Power of a self-test run and of scan shift, from the tables of make power-selftest and power-scan-shift"""
    for role, name in (("selftest_power", "selftest"), ("shift_power", "scan_shift")):
        path = Path(power_modes) / f"{name}.rst"
        found = re.search(r"^Total ([\d.]+) mW, ([\d.]+) mA at ([\d.]+) V\. (\d+) of (\d+) connected pins have activity\.",
                          read_text(path), re.M)
        if not found:
            raise Unusable(f"{path}: no line 'Total ... mW, ... mA at ... V. ... of ... connected pins have activity.'")
        total, current, volts, annotated, pins = found.groups()
        if int(annotated) != int(pins):
            raise Unusable(f"{path}: {int(pins) - int(annotated)} of {pins} pins have no activity")
        record.add(f"power_modes.{name}.power_mw", number(total, path), "mW", record.runs[role], path)
        record.add(f"power_modes.{name}.current_ma", number(current, path), "mA", record.runs[role], path)


def extract(arguments, runs):
    record = Record(runs)
    extract_signoff(record, TILE, arguments.handoff)
    extract_signoff(record, TOP, arguments.handoff)
    extract_tile_power(record, arguments.tile_power)
    extract_readback(record, arguments.handoff_check)
    extract_views(record, arguments.handoff)
    extract_views_power(record, arguments.handoff_check)
    extract_halo(record, arguments.halo)
    extract_spares(record, arguments.handoff)
    extract_manifest(record, arguments.handoff)
    extract_flat(record, arguments.flat_report)
    extract_power_modes(record, arguments.power_modes)
    return record


def source_options(arguments):
    return (f"--handoff {arguments.handoff} --handoff-check {arguments.handoff_check} --tile-power "
            f"{arguments.tile_power} --halo {arguments.halo} --flat-report {arguments.flat_report} "
            f"--power-modes {arguments.power_modes}")


def command_extract(arguments):
    runs = {}
    for entry in arguments.run or []:
        role, _, name = entry.partition("=")
        if role not in RUN_ROLES or not re.fullmatch(r"[A-Z]+\d+", name) or role in runs:
            print(f"integration extract: --run {entry} is not ROLE=RUN once for a role of {', '.join(RUN_ROLES)}")
            return 1
        runs[role] = name
    missing = [role for role in RUN_ROLES if role not in runs]
    if missing:
        print(f"integration extract: no run named for {', '.join(missing)}; the reports do not carry run names, "
              f"so give each as --run ROLE=NAME")
        return 1
    try:
        record = extract(arguments, runs)
    except Unusable as error:
        print(f"integration extract: FAIL {error}")
        return 1
    command = (f"python3 scripts/integration_tables.py extract {source_options(arguments)} "
               + " ".join(f"--run {role}={runs[role]}" for role in RUN_ROLES))
    # one figure a line, so that a new extract reads as a short diff
    lines = [f"  {json.dumps(name)}: {json.dumps(entry)}" for name, entry in sorted(record.figures.items())]
    text = (f'{{\n "command": {json.dumps(command)},\n "runs": {json.dumps(runs)},\n "figures": {{\n'
            + ",\n".join(lines) + "\n }\n}\n")
    Path(arguments.out).write_text(text)
    print(f"integration extract: {len(record.figures)} figures of runs "
          f"{', '.join(runs[role] for role in RUN_ROLES)} in {arguments.out}")
    return 0


# Tables

class Figures:
    """The committed record, each figure by its name."""

    def __init__(self, path):
        data = read_json(path)
        try:
            self.runs = {role: data["runs"][role] for role in RUN_ROLES}
            self.entries = data["figures"]
            self.values = {name: entry["value"] for name, entry in self.entries.items()}
            if any("run" not in entry or "source" not in entry for entry in self.entries.values()):
                raise KeyError("run or source")
        except (KeyError, TypeError) as error:
            raise Unusable(f"{path}: no runs or figures ({error})")

    def __getitem__(self, name):
        if name not in self.values:
            raise Unusable(f"the record has no figure {name}")
        return self.values[name]

    def names(self, prefix):
        return sorted(name for name in self.values if name.startswith(prefix))


def cell(text, *names):
    return (str(text), list(names))


class Document:
    """A generated file: its lines and, for each line, the cells and the figures that they show."""

    def __init__(self, name, sources, runs):
        self.name = name
        named = f" ({'runs' if ' ' in runs else 'run'} {runs})" if runs else ""
        self.lines = [f".. Generated by python3 scripts/integration_tables.py tables from {sources}{named}; do not edit.",
                      ""]
        self.cells = [[], []]

    def text(self, line, cells=()):
        self.lines.append(line)
        self.cells.append(list(cells))

    def table(self, header, rows):
        widths = [max(len(row[column][0]) for row in [[cell(text) for text in header]] + rows)
                  for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        self.text(rule)
        self.text("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        self.text(rule)
        for row in rows:
            self.text("  ".join(text.ljust(width) for (text, _), width in zip(row, widths)).rstrip(), row)
        self.text(rule)
        self.text("")

    def content(self):
        lines = self.lines[:]
        while lines and not lines[-1]:
            lines.pop()
        return "\n".join(lines) + "\n"


def grouped(value):
    return f"{value:,.0f}" if abs(value) >= 10000 else f"{value:g}"


def slack(value):
    return f"{value:+.3f}"


def table_signoff(figures):
    runs = figures.runs
    document = Document("integration_signoff.rst", RECORD, f"{runs[TILE]} and {runs[TOP]}")

    def both(label, name, form):
        return [cell(label)] + [cell(form(figures[f"{block}.{name}"]), f"{block}.{name}") for block in BLOCKS]

    rows = [
        [cell("verdict")] + [cell(f"SIGNOFF {figures[f'{block}.verdict']}", f"{block}.verdict") for block in BLOCKS],
        [cell("checks passed, not applicable")]
        + [cell(f"{figures[f'{block}.checks_passed']}, {figures[f'{block}.checks_not_applicable']}",
                f"{block}.checks_passed", f"{block}.checks_not_applicable") for block in BLOCKS],
        both("clk period (ns)", "period_ns", lambda value: f"{value:g}"),
        both("period goal (ns)", "goal.period_ns", lambda value: f"at most {value:g}"),
        both("setup slack, worst (ns)", "setup_slack_ns", slack),
        both("hold slack, worst (ns)", "hold_slack_ns", slack),
        both("power, workload at typ (mW)", "power_mw", lambda value: f"{value:.2f}"),
        both("leakage power (mW)", "leakage_power_mw", lambda value: f"{value:.4f}"),
        both("static drop on VDD (%)", "drop.VDD.pct", lambda value: f"{value:.3f}"),
        both("static drop on VSS (%)", "drop.VSS.pct", lambda value: f"{value:.3f}"),
        [cell("die (um)")] + [cell(f"{figures[f'{block}.die_width_um']:,.2f} x {figures[f'{block}.die_height_um']:,.2f}",
                                   f"{block}.die_width_um", f"{block}.die_height_um") for block in BLOCKS],
        both("placed cells", "placed_cells", lambda value: f"{value:,}"),
    ]
    document.table(["Figure", f"{TILE} ({runs[TILE]})", f"{TOP} ({runs[TOP]})"], rows)
    return document


def supply_figures(figures):
    """Power and current of the macro, at the sign-off's activity and at the workload's."""
    volts = figures[f"{TOP}.supply_v"]
    signoff = figures[f"{TOP}.power_mw"]
    own = figures["tile_power.own_mw"]
    busiest = max(TILE_INSTANCES, key=lambda name: figures[f"tile_power.{name}_mw"])
    least = min(TILE_INSTANCES, key=lambda name: figures[f"tile_power.{name}_mw"])
    workload = signoff - len(TILE_INSTANCES) * own + len(TILE_INSTANCES) * figures[f"tile_power.{busiest}_mw"]
    return volts, signoff, workload, busiest, least


def table_supply(figures):
    runs = figures.runs
    volts, signoff, workload, busiest, least = supply_figures(figures)
    document = Document("integration_supply.rst", RECORD, f"{runs[TOP]}, {runs[TILE]} and {runs['tile_power']}")
    top_names = [f"{TOP}.power_mw", f"{TOP}.supply_v"]
    workload_names = top_names + ["tile_power.own_mw", f"tile_power.{busiest}_mw"]
    bound = "sign-off" if signoff >= workload else "workload"
    rows = [
        [cell("sign-off, each tile at its own bench"), cell(f"{signoff:.1f} mW", *top_names),
         cell(f"{signoff / volts:.0f} mA", *top_names), cell("bounds the macro" if bound == "sign-off" else "--"),
         cell(runs[TOP])],
        [cell("of which the tiles and SRAMs"), cell(f"{figures[f'{TOP}.macro_power_mw']:.1f} mW",
                                                    f"{TOP}.macro_power_mw"),
         cell(f"{figures[f'{TOP}.macro_power_mw'] / volts:.0f} mA", f"{TOP}.macro_power_mw", f"{TOP}.supply_v"),
         cell("--"), cell(runs[TOP])],
        [cell(f"tiles at the workload's activity, each as ``{busiest}``"), cell(f"{workload:.1f} mW", *workload_names),
         cell(f"{workload / volts:.0f} mA", *workload_names), cell("bounds the macro" if bound == "workload" else "--"),
         cell(f"{runs[TOP]}, {runs['tile_power']}")],
        [cell("one tile, own bench"), cell(f"{figures['tile_power.own_mw']:.2f} mW", "tile_power.own_mw"),
         cell("--"), cell("--"), cell(runs["tile_power"])],
        [cell("one tile at the workload's activity"),
         cell(f"{figures[f'tile_power.{least}_mw']:.2f} to {figures[f'tile_power.{busiest}_mw']:.2f} mW",
              f"tile_power.{least}_mw", f"tile_power.{busiest}_mw"),
         cell("--"), cell("--"), cell(runs["tile_power"])],
    ]
    document.table([f"Figure (typical corner, {volts:.2f} V)", "Power", "Current", "Bound", "Run"], rows)
    return document


def table_drop(figures):
    runs = figures.runs
    volts = figures[f"{TOP}.supply_v"]
    document = Document("integration_drop.rst", RECORD, f"{runs[TOP]} and {runs[TILE]}")
    rows = []
    for net in ("VDD", "VSS"):
        top, tile = f"{TOP}.drop.{net}", f"{TILE}.drop.{net}"
        limit = figures[f"{top}.limit_pct"] + figures[f"{tile}.limit_pct"]
        total = figures[f"{top}.pct"] + figures[f"{tile}.pct"]
        rows.append([
            cell(net),
            cell(f"{limit:g}%, {limit * volts * 10:.0f} mV", f"{top}.limit_pct", f"{tile}.limit_pct", f"{TOP}.supply_v"),
            cell(f"{figures[f'{top}.pct']:.3f}%, {figures[f'{top}.mv']:.2f} mV", f"{top}.pct", f"{top}.mv"),
            cell(f"{figures[f'{tile}.pct']:.3f}%, {figures[f'{tile}.mv']:.2f} mV", f"{tile}.pct", f"{tile}.mv"),
            cell(f"{total:.3f}%, {figures[f'{top}.mv'] + figures[f'{tile}.mv']:.2f} mV", f"{top}.pct", f"{tile}.pct",
                 f"{top}.mv", f"{tile}.mv"),
            cell(f"{runs[TOP]}, {runs[TILE]}")])
    document.table(["Net", "Requirement", "Top, from strap ends", "Tile, from crossings", "Sum", "Runs"], rows)
    return document


def table_clocks(figures):
    runs = figures.runs
    document = Document("integration_clocks.rst", RECORD, f"{runs[TOP]} and {runs[TILE]}")
    rows = []
    for block, clock, label in ((TOP, "clk", "``clk`` at the top's registers, mean"),
                                (TOP, "pclk", "``pclk`` at the top's registers, mean"),
                                (TILE, "clk", "``clk`` at a tile's registers, mean")):
        names = [f"{block}.arrival.{clock}.{corner}" for corner in CORNERS]
        rows.append([cell(label)] + [cell(f"{figures[name]:.3f}", name) for name in names] + [cell(runs[block])])
    for block in BLOCKS:
        pins = sorted({name.split(".")[3] for name in figures.names(f"views.{block}.")},
                      key=lambda pin: (pin != "clk", pin))
        for pin in pins:
            names = [f"views.{block}.{corner}.{pin}.max_clock_tree_path" for corner in CORNERS]
            rows.append([cell(f"``{pin}`` in ``{block}_*.lib``, largest")]
                        + [cell(f"{figures[name]:.3f}", name) for name in names] + [cell(f"{runs[block]}, views")])
    for block in BLOCKS:
        pins = sorted({name.split(".")[3] for name in figures.names(f"view_pins.{block}.")},
                      key=lambda pin: (pin != "clk", pin))
        for pin in pins:
            names = [f"view_pins.{block}.{corner}.{pin}.capacitance" for corner in CORNERS]
            rows.append([cell(f"``{pin}`` load in ``{block}_*.lib`` (pF)")]
                        + [cell(f"{figures[name]:.4f}", name) for name in names] + [cell(f"{runs[block]}, views")])
    document.table(["Figure (ns)"] + CORNERS + ["Run"], rows)
    return document


def readback_rows(figures):
    rows = []
    for corner in CORNERS:
        labels = []
        for name in figures.names(f"readback.{corner}."):
            label = name.split(".")[2]
            if label not in labels:
                labels.append(label)
        for label in sorted(labels, key=lambda text: (["m_axis_tdata", "s_axis_tdata", "apb_prdata"] + [text]).index(text)):
            for kind, check in (("slack_max", "setup"), ("slack_min", "hold")):
                base = f"readback.{corner}.{label}.{kind}"
                rows.append((corner, label, check, base))
    return rows


def table_readback(figures):
    runs = figures.runs
    document = Document("integration_readback.rst", RECORD, runs["handoff"])
    rows = []
    for corner, label, check, base in readback_rows(figures):
        view, flat = figures[f"{base}.view"], figures[f"{base}.flat"]
        rows.append([cell(corner), cell(f"``{label}``"), cell(check), cell(f"{view:.4f}", f"{base}.view"),
                     cell(f"{flat:.4f}", f"{base}.flat"),
                     cell(f"{1000 * (view - flat):.1f}", f"{base}.view", f"{base}.flat")])
    document.table(["Corner", "Ports", "Check", "View", "Flat", "Difference (ps)"], rows)
    return document


def table_views_power(figures):
    runs = figures.runs
    document = Document("integration_views_power.rst", RECORD, f"{runs['handoff']}, {runs[TILE]} and {runs[TOP]}")
    rows = []
    for block in BLOCKS:
        for corner in CORNERS:
            base = f"views_power.{block}.{corner}"
            pclk = f"{base}.pclk_energy_pj"
            rows.append([
                cell(f"``{block}``"), cell(corner),
                cell(f"{figures[f'{base}.leakage_mw']:.4f}", f"{base}.leakage_mw"),
                cell(f"{figures[f'{base}.clk_energy_pj']:.2f}", f"{base}.clk_energy_pj"),
                cell(f"{figures[pclk]:.2f}", pclk) if pclk in figures.values else cell("--"),
                cell(f"{figures[f'{base}.readback_mw']:.2f}", f"{base}.readback_mw"),
                cell(f"{figures[f'{base}.reference_mw']:.2f}", f"{base}.reference_mw"),
                cell(f"{figures[f'{base}.reference']}", f"{base}.reference"),
                cell(f"{figures[f'{base}.difference_pct']:+.2f}", f"{base}.difference_pct"),
                cell(f"{figures[f'{base}.readback_mw'] / CORNER_VOLTS[corner]:.1f}", f"{base}.readback_mw"),
                cell(runs[block] if figures[f"{base}.reference"].startswith("sign-off") else runs["handoff"])])
    document.table(["Block", "Corner", "Leakage (mW)", "clk (pJ an edge)", "pclk (pJ an edge)", "Read back (mW)", "Reference (mW)",
                    "Reference", "Difference (%)", "Current (mA)", "Run"], rows)
    return document


def table_halo(figures):
    document = Document("integration_halo.rst", RECORD, figures.runs["halo"])
    rows = []
    for orientation in ORIENTATIONS:
        for edge in EDGES:
            base = f"halo.{orientation}.{edge}"
            rows.append([cell(orientation), cell(edge), cell(f"{figures['halo.width_um']:g}", "halo.width_um"),
                         cell(f"{figures[f'{base}.rules']}", f"{base}.rules"),
                         cell(f"{figures[f'{base}.violations']}", f"{base}.violations")])
    document.table(["Orientation", "Edge of the macro", "Halo (um)", "Rules run", "Violations"], rows)
    return document


def spare_groups(figures, block):
    return sorted({name.split(".")[2] for name in figures.names(f"spares.{block}.")})


def table_spares(figures):
    runs = figures.runs
    document = Document("integration_spares.rst", RECORD, f"{runs[TILE]} and {runs[TOP]}")
    rows = []
    for block in BLOCKS:
        for group in spare_groups(figures, block):
            free, used = f"spares.{block}.{group}.free", f"spares.{block}.{group}.used"
            rows.append([cell(f"``{block}``"), cell(group), cell(f"{figures[free] + figures[used]}", free, used),
                         cell(f"{figures[free]}", free), cell(f"{figures[used]}", used)])
    document.table(["Block", "Group", "Spares", "Free", "Used"], rows)
    return document


def table_manifest(figures):
    runs = figures.runs
    document = Document("integration_manifest.rst", RECORD, f"{runs['handoff']}, of {runs[TILE]} and {runs[TOP]}")
    names = sorted({name[len("manifest.files."):].rsplit(".", 1)[0] for name in figures.names("manifest.files.")})
    rows = []
    for name in names:
        base = f"manifest.files.{name}"
        rows.append([cell(f"``{name}``"), cell(f"{figures[f'{base}.bytes']:,}", f"{base}.bytes"),
                     cell(figures[f"{base}.sha256"], f"{base}.sha256"),
                     cell(figures[f"{base}.made_by"], f"{base}.made_by")])
    document.table(["File", "Bytes", "SHA-256", "Made by"], rows)
    return document


def read_releases(root):
    path = Path(root) / RELEASES
    rows = read_csv(path, RELEASE_COLUMNS)
    for line, row in enumerate(rows, 2):
        # The release being made has no commit yet; its row says "this" until
        # the record of the release gives the commit.
        latest = line == len(rows) + 1 and row["commit"] == "this"
        if not re.fullmatch(r"\d+\.\d+", row["release"]) or not (latest or re.fullmatch(r"[0-9a-f]{7}", row["commit"])):
            raise Unusable(f"{path}:{line}: release or commit unreadable")
        for column in ("period_ns", "power_mw"):
            number(row[column], f"{path}:{line}, {column}")
        for column in ("clk_slow_ns", "clk_typ_ns", "clk_fast_ns"):
            if row[column]:
                number(row[column], f"{path}:{line}, {column}")
        if not row["power_run"] or (any(row[column] for column in ("clk_slow_ns", "clk_typ_ns", "clk_fast_ns"))
                                    and not row["clk_run"]):
            raise Unusable(f"{path}:{line}: a figure without its run")
    if len({row["release"] for row in rows}) != len(rows):
        raise Unusable(f"{path}: a release given twice")
    return rows


def table_releases(root):
    document = Document("integration_releases.rst", RELEASES, "")
    rows = []
    for row in read_releases(root):
        key = f"release {row['release']}"
        insertion = " / ".join(row[column] or "--" for column in ("clk_slow_ns", "clk_typ_ns", "clk_fast_ns"))
        commit = "this release's" if row["commit"] == "this" else row["commit"]
        rows.append([cell(row["release"]), cell(commit), cell(row["period_ns"]), cell(row["pins_moved"]),
                     cell(insertion, f"{key} clk insertion"), cell(row["clk_run"] or "--"),
                     cell(f"{float(row['power_mw']):.1f}", f"{key} power_mw"), cell(row["power_run"]),
                     cell(row["note"] or "--")])
    document.table(["Release", "Commit", "clk (ns)", "Pins moved", "clk insertion, slow / typ / fast (ns)", "Run",
                    "Power (mW)", "Run", "Note"], rows)
    return document


def substitutions(figures):
    runs = figures.runs
    volts, signoff, workload, busiest, least = supply_figures(figures)
    document = Document("integration_figures.rst", RECORD,
                        f"{runs[TILE]}, {runs[TOP]}, {runs['flat']} and {runs['tile_power']}")
    entries = [("run_tile", runs[TILE], []), ("run_top", runs[TOP], []), ("run_flat", runs["flat"], []),
               ("run_tile_power", runs["tile_power"], []), ("run_handoff", runs["handoff"], []),
               ("run_halo", runs["halo"], [])]

    def add(name, text, *names):
        entries.append((name, text, list(names)))

    for block, short in ((TOP, "top"), (TILE, "tile")):
        add(f"verdict_{short}", f"SIGNOFF {figures[f'{block}.verdict']}", f"{block}.verdict")
        add(f"checks_{short}", f"{figures[f'{block}.checks_passed']}", f"{block}.checks_passed")
        add(f"setup_{short}", f"{slack(figures[f'{block}.setup_slack_ns'])} ns", f"{block}.setup_slack_ns")
        add(f"hold_{short}", f"{slack(figures[f'{block}.hold_slack_ns'])} ns", f"{block}.hold_slack_ns")
        add(f"die_{short}", f"{figures[f'{block}.die_width_um']:,.2f} x {figures[f'{block}.die_height_um']:,.2f} um",
            f"{block}.die_width_um", f"{block}.die_height_um")
    add("period_clk", f"{figures[f'{TOP}.period_ns']:g} ns", f"{TOP}.period_ns")
    add("period_pclk", f"{figures[f'{TOP}.period_pclk_ns']:.1f} ns", f"{TOP}.period_pclk_ns")
    add("supply_typ", f"{volts:.2f} V", f"{TOP}.supply_v")

    top_names = [f"{TOP}.power_mw", f"{TOP}.supply_v"]
    workload_names = top_names + ["tile_power.own_mw", f"tile_power.{busiest}_mw"]
    add("power_typ", f"{signoff:.1f} mW", f"{TOP}.power_mw")
    add("current_typ", f"{signoff / volts:.0f} mA", *top_names)
    add("power_goal", f"{figures[f'{TOP}.goal.power_mw']:g} mW", f"{TOP}.goal.power_mw")
    add("power_tiles_srams", f"{figures[f'{TOP}.macro_power_mw']:.1f} mW", f"{TOP}.macro_power_mw")
    add("power_tile", f"{figures['tile_power.own_mw']:.2f} mW", "tile_power.own_mw")
    add("power_workload", f"{workload:.1f} mW", *workload_names)
    add("current_workload", f"{workload / volts:.0f} mA", *workload_names)
    add("tile_workload_busiest", f"{figures[f'tile_power.{busiest}_mw']:.2f} mW", f"tile_power.{busiest}_mw")
    add("tile_workload_least", f"{figures[f'tile_power.{least}_mw']:.2f} mW", f"tile_power.{least}_mw")
    add("tile_workload_instance", f"``{busiest}``", *[f"tile_power.{name}_mw" for name in TILE_INSTANCES])
    bound, bound_names = (signoff, top_names) if signoff >= workload else (workload, workload_names)
    add("power_bound", f"{bound:.1f} mW", *bound_names)
    add("run_selftest_power", runs["selftest_power"])
    add("run_shift_power", runs["shift_power"])
    for name, short in (("selftest", "selftest"), ("scan_shift", "shift")):
        add(f"power_{short}", f"{figures[f'power_modes.{name}.power_mw']:.1f} mW", f"power_modes.{name}.power_mw")
        add(f"current_{short}", f"{figures[f'power_modes.{name}.current_ma']:.0f} mA",
            f"power_modes.{name}.current_ma")
    add("current_bound", f"{bound / volts:.0f} mA", *bound_names)
    add("power_bound_basis", "the sign-off's figure, each tile at its own bench" if signoff >= workload
        else "the tiles at the workload's activity", *workload_names)

    for net in ("VDD", "VSS"):
        top, tile = f"{TOP}.drop.{net}", f"{TILE}.drop.{net}"
        low = net.lower()
        add(f"drop_top_{low}", f"{figures[f'{top}.pct']:.3f}%", f"{top}.pct")
        add(f"drop_top_{low}_mv", f"{figures[f'{top}.mv']:.2f} mV", f"{top}.mv")
        add(f"drop_tile_{low}", f"{figures[f'{tile}.pct']:.3f}%", f"{tile}.pct")
        add(f"drop_tile_{low}_mv", f"{figures[f'{tile}.mv']:.2f} mV", f"{tile}.mv")
        add(f"drop_sum_{low}", f"{figures[f'{top}.pct'] + figures[f'{tile}.pct']:.3f}%", f"{top}.pct", f"{tile}.pct")
    add("drop_limit_level", f"{figures[f'{TOP}.drop.VDD.limit_pct']:g}%", f"{TOP}.drop.VDD.limit_pct")

    for corner in CORNERS:
        add(f"clk_mean_{corner}", f"{figures[f'{TOP}.arrival.clk.{corner}']:.3f} ns", f"{TOP}.arrival.clk.{corner}")
        add(f"pclk_mean_{corner}", f"{figures[f'{TOP}.arrival.pclk.{corner}']:.3f} ns",
            f"{TOP}.arrival.pclk.{corner}")
        add(f"tile_clk_mean_{corner}", f"{figures[f'{TILE}.arrival.clk.{corner}']:.3f} ns",
            f"{TILE}.arrival.clk.{corner}")
        for block, prefix in ((TOP, ""), (TILE, "tile_")):
            for pin in ("clk", "pclk"):
                name = f"views.{block}.{corner}.{pin}.max_clock_tree_path"
                if name in figures.values:
                    add(f"{prefix}{pin}_tree_path_{corner}", f"{figures[name]:.3f} ns", name)

    differences = [(abs(figures[f"{base}.view"] - figures[f"{base}.flat"]), base)
                   for _, _, _, base in readback_rows(figures)]
    worst = max(differences)[1]
    add("readback_difference", f"{1000 * max(differences)[0]:.1f} ps", f"{worst}.view", f"{worst}.flat")
    power_names = figures.names("views_power.")
    worst = max((name for name in power_names if name.endswith(".difference_pct")), key=lambda name: abs(figures[name]))
    add("views_power_difference", f"{abs(figures[worst]):.2f}%", worst)

    add("halo", f"{figures['halo.width_um']:g} um", "halo.width_um")
    windows = [f"halo.{orientation}.{edge}.violations" for orientation in ORIENTATIONS for edge in EDGES]
    add("halo_violations", f"{sum(figures[name] for name in windows)}", *windows)

    for block, short in ((TOP, "top"), (TILE, "tile")):
        groups = spare_groups(figures, block)
        free = [f"spares.{block}.{group}.free" for group in groups]
        used = [f"spares.{block}.{group}.used" for group in groups]
        add(f"spares_{short}", f"{sum(figures[name] for name in free + used)}", *free, *used)
        add(f"spares_free_{short}", f"{sum(figures[name] for name in free)}", *free)
        add(f"spare_groups_{short}", f"{len(groups)}", *free)
    add("handoff_commit", figures["manifest.commit"], "manifest.commit")
    add("handoff_files", f"{len(figures.names('manifest.files.')) // 3}", *figures.names("manifest.files."))

    for name, text, names in entries:
        document.text(f".. |{name}| replace:: {text}", [cell(text, *names)] if names else [])
    return document


def documents(root):
    figures = Figures(Path(root) / RECORD)
    return [builder(figures) for builder in (table_signoff, table_supply, table_drop, table_clocks, table_readback,
                                             table_views_power, table_halo, table_spares, table_manifest,
                                             substitutions)] + [table_releases(root)]


def command_tables(arguments):
    try:
        made = documents(arguments.root)
    except Unusable as error:
        print(f"integration tables: FAIL {error}")
        return 1
    folder = Path(arguments.root) / GENERATED
    for document in made:
        (folder / document.name).write_text(document.content())
    print(f"integration tables: {len(made)} files in {folder}: {', '.join(document.name for document in made)}")
    return 0


# Check

def same(value, text):
    """A record's value against a figure that runs/signoff.csv gives to six digits."""
    try:
        return float(f"{float(value):.6g}") == float(f"{float(text):.6g}")
    except ValueError:
        return False


def stale_lines(document, committed, path):
    faults = []
    new = document.content().splitlines()
    old = committed.splitlines()
    matcher = difflib.SequenceMatcher(a=old, b=new, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for index in range(new_start, new_end):
            counterpart = old_start + index - new_start
            cells = [(text, names) for text, names in document.cells[index] if names]
            if counterpart >= old_end:
                for text, names in cells:
                    faults.append(f"{path}: no line for {', '.join(names)}, which the record gives as '{text}'")
                if not cells and new[index].strip():
                    faults.append(f"{path}: no line '{new[index].strip()}'")
                continue
            before = old[counterpart]
            changed = [(text, names) for text, names in cells if text not in before] or cells
            for text, names in changed:
                faults.append(f"{path}:{counterpart + 1}: stale {', '.join(names)}: the file reads "
                              f"'{before.strip()}' where the record gives '{text}'")
            if not changed:
                faults.append(f"{path}:{counterpart + 1}: the file reads '{before.strip()}' where the record "
                              f"gives '{new[index].strip()}'")
        for index in range(old_start + (new_end - new_start), old_end):
            faults.append(f"{path}:{index + 1}: line '{old[index].strip()}' is not in the generated file")
    return faults


def check_tables(root):
    faults = []
    made = documents(root)
    names = {document.name for document in made}
    for document in made:
        path = Path(root) / GENERATED / document.name
        if not path.is_file():
            faults.append(f"{GENERATED}/{document.name} is missing; run make integration-tables")
            continue
        faults += stale_lines(document, path.read_text(), f"{GENERATED}/{document.name}")
    for path in sorted((Path(root) / GENERATED).glob("integration_*.rst")):
        if path.name not in names:
            faults.append(f"{GENERATED}/{path.name} is made by no table")
    return faults


def check_signoff_record(root, figures):
    faults = []
    path = Path(root) / SIGNOFF_RECORD
    rows = list(csv.DictReader(read_text(path).splitlines()))
    if not rows or set(rows[0]) != {"name", "figure", "value"}:
        raise Unusable(f"{path}: columns name, figure and value expected")
    for block in BLOCKS:
        name = figures[f"{block}.report_name"]
        recorded = {row["figure"]: row["value"] for row in rows if row["name"] == name}
        shared = sorted(key for key in recorded if f"{block}.{key}" in figures.values)
        for key in ("period_ns", "power_mw", "setup_slack_ns", "hold_slack_ns"):
            if key not in recorded:
                faults.append(f"{SIGNOFF_RECORD} has no {key} of {name}")
        for key in shared:
            entry = figures.entries[f"{block}.{key}"]
            if not same(entry["value"], recorded[key]):
                faults.append(f"{RECORD}: {block}.{key} is {entry['value']:g} ({entry['run']}), "
                              f"{SIGNOFF_RECORD} gives {recorded[key]} for {name}")
    return faults


def check_releases(root, figures):
    faults = []
    run = figures.runs[TOP]
    rows = [row for row in read_releases(root) if row["power_run"] == run]
    if len(rows) != 1:
        return [f"{RELEASES} has {len(rows)} rows whose power is of run {run}, the record's top; add the release"]
    row = rows[0]
    places = len(row["power_mw"].partition(".")[2])
    if row["power_mw"] != f"{figures[f'{TOP}.power_mw']:.{places}f}":
        faults.append(f"{RELEASES}: release {row['release']} power_mw {row['power_mw']}, "
                      f"the record's {TOP}.power_mw {figures[f'{TOP}.power_mw']:.{places}f} ({run})")
    if not same(row["period_ns"], figures[f"{TOP}.period_ns"]):
        faults.append(f"{RELEASES}: release {row['release']} period_ns {row['period_ns']}, "
                      f"the record's {TOP}.period_ns {figures[f'{TOP}.period_ns']:g}")
    if row["clk_run"] == run:
        for corner in CORNERS:
            text = row[f"clk_{corner}_ns"]
            value = figures[f"{TOP}.arrival.clk.{corner}"]
            if text != f"{value:.{len(text.partition('.')[2])}f}":
                faults.append(f"{RELEASES}: release {row['release']} clk_{corner}_ns {text}, "
                              f"the record's {TOP}.arrival.clk.{corner} {value:.3f} ({run})")
    return faults


def check_flat_table(root, figures):
    path = Path(root) / FLAT_TABLE
    first = read_text(path).splitlines()[:1]
    found = re.search(r"\(sha256 ([0-9a-f]{12})\), run (\S+?);", first[0]) if first else None
    if not found:
        return [f"{FLAT_TABLE}: its first line names no report digest and run"]
    faults = []
    if found.group(2) != figures.runs["flat"]:
        faults.append(f"{FLAT_TABLE} is of run {found.group(2)}, the record's flat timing run is {figures.runs['flat']}")
    if found.group(1) != figures["flat.report_sha256"]:
        faults.append(f"{FLAT_TABLE} is of a report with SHA-256 {found.group(1)}, the record's flat.report_sha256 is "
                      f"{figures['flat.report_sha256']}")
    return faults


def check_fresh(arguments, figures):
    try:
        fresh = extract(arguments, figures.runs)
    except Unusable as error:
        return [f"fresh extract: {error}"]
    faults = []
    for name in sorted(set(fresh.figures) | set(figures.entries)):
        old, new = figures.entries.get(name), fresh.figures.get(name)
        if old is None:
            faults.append(f"{RECORD} lacks {name}, which the build gives as {new['value']} ({new['source']})")
        elif new is None:
            faults.append(f"{RECORD}: {name} is no longer in the build's reports")
        elif old != new:
            faults.append(f"{RECORD}: {name} is {old['value']} from {old['source']}, the build's "
                          f"{new['source']} gives {new['value']}")
    return faults


def command_check(arguments):
    faults = []
    try:
        figures = Figures(Path(arguments.root) / RECORD)
        faults += check_tables(arguments.root)
        faults += check_signoff_record(arguments.root, figures)
        faults += check_releases(arguments.root, figures)
        faults += check_flat_table(arguments.root, figures)
        if arguments.fresh:
            faults += check_fresh(arguments, figures)
    except Unusable as error:
        faults.append(str(error))
    for fault in faults:
        print(f"integration check: FAIL {fault}")
    if faults:
        print(f"integration check: failed with {len(faults)} faults")
        return 1
    print(f"integration check: passed, tables and record of runs {', '.join(figures.runs.values())}"
          + (", record equal to a fresh extract" if arguments.fresh else ", build not read"))
    return 0


def add_sources(command):
    command.add_argument("--handoff", default="build/handoff")
    command.add_argument("--handoff-check", default="build/handoff_check")
    command.add_argument("--tile-power", default="build/tile_power")
    command.add_argument("--halo", default="build/halo")
    command.add_argument("--flat-report", default="build/flat_timing/report.txt")
    command.add_argument("--power-modes", default="build/power_modes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("extract", help="the record of the notes' figures from the build's reports")
    add_sources(command)
    command.add_argument("--run", action="append", metavar="ROLE=NAME", help=f"run names: {', '.join(RUN_ROLES)}")
    command.add_argument("--out", default=RECORD)
    command.set_defaults(command_run=command_extract)

    command = commands.add_parser("tables", help="the notes' generated tables from the committed record")
    command.add_argument("--root", default=".")
    command.set_defaults(command_run=command_tables)

    command = commands.add_parser("check", help="the committed tables and record are current")
    command.add_argument("--root", default=".")
    command.add_argument("--fresh", action="store_true", help="also extract from the build and compare")
    add_sources(command)
    command.set_defaults(command_run=command_check)

    arguments = parser.parse_args()
    return arguments.command_run(arguments)


if __name__ == "__main__":
    sys.exit(main())
