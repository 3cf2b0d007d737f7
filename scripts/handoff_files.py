"""Sign-off summaries, layout matches and the manifest of the hand-off views."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

BLOCKS = ["dof_tile", "sylhet_dof"]
STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def local_path(name, build):
    """A path as the flow names it (build/...), in the build folder at hand."""
    return Path(build) / name[len("build/"):] if name.startswith("build/") else Path(name)


def input_name(report, path, build):
    """The report's name of a file that its run read, or None."""
    target = Path(path).resolve()
    for name in report.get("inputs", {}):
        if local_path(name, build).resolve() == target:
            return name
    return None


def signoff_mismatches(report_file, build, names=None):
    """Inputs of a sign-off run whose content differs from the files now."""
    report = json.loads(Path(report_file).read_text())
    found = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        if names is not None and name not in names:
            continue
        path = local_path(name, build)
        if not path.is_file():
            found.append(f"{name} is missing")
        elif sha256(path) != digest:
            found.append(f"{name} differs from the file that the run read")
    return report, found


def match(arguments):
    failed = False
    for block in arguments.blocks:
        folder = Path(arguments.layout[block])
        report_file = Path(arguments.run[block]) / "report.json"
        if not report_file.is_file():
            print(f"handoff: {report_file} missing")
            failed = True
            continue
        report = json.loads(report_file.read_text())
        layout = {path: input_name(report, path, arguments.build) for path in (folder / "final.def", folder / "final.gds")}
        missing = [path for path, name in layout.items() if name is None]
        for path in missing:
            print(f"handoff: the sign-off run of {block} in {report_file.parent} names no input {path}")
        report, found = signoff_mismatches(report_file, arguments.build, [name for name in layout.values() if name])
        for item in found:
            print(f"handoff: the sign-off run of {block} is of another layout: {item}")
        failed |= bool(found or missing)
    if failed:
        print("handoff: run the sign-off again, or make handoff with HANDOFF_PARASITICS=flow")
    return 1 if failed else 0


def summary(arguments):
    report = json.loads(Path(arguments.report).read_text())
    lines = [f"{report['name']}: {report['verdict']} (sign-off command version {report['version']})", ""]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        open_items = [item for item in items if item.get("status") not in ("pass", "n/a")]
        lines.append(f"{name:12s} {check['status']:5s} {len(items) - len(open_items)} of {len(items)} items pass")
        for item in open_items:
            lines.append(f"    {item['status']}: {item['name']}: {item['text']}")
        for note in check.get("notes", []):
            lines.append(f"    note: {note}")
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def stage_state(block, build, versions):
    """Stages of a block whose stamp differs from the inputs in the tree now."""
    stale = []
    for stage in STAGES:
        stamp = Path(build) / ("synth" if stage == "synth" else block) / (
            f"{block}.stamp" if stage == "synth" else f"{stage}.stamp")
        if not stamp.is_file():
            stale.append(f"{stage} (no stamp)")
            continue
        names = subprocess.run(["tclsh", "flow/lib/inputs.tcl", block, stage], check=True,
                               capture_output=True, text=True).stdout.split()
        lines = [versions["synth" if stage == "synth" else "layout"]]
        for name in names:
            path = local_path(name, build)
            lines.append(f"{sha256(path) if path.is_file() else 'missing'}  {name}")
        if stamp.read_text().splitlines() != lines:
            stale.append(stage)
    return stale


def manifest(arguments):
    folder = Path(arguments.dir)
    build = arguments.build
    commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True,
                             text=True).stdout.splitlines()
    versions = {"layout": arguments.layout_version, "synth": arguments.synth_version}
    stale = {block: stage_state(block, build, versions) for block in BLOCKS}

    # A layout outside the flow's own folder is an ECO on the flow's layout,
    # whose stamps still tell whether that base is current.
    def layout_origin(block, name):
        folder = Path(arguments.layout[block])
        state = ("every stage's stamp matches the tree" if not stale[block]
                 else f"stamps out of date: {', '.join(stale[block])}")
        if folder.resolve() == (Path(build) / block).resolve():
            return f"{block} finish stage, {folder}/{name}; {state}"
        return f"{block} after the ECO that {folder}/reports/eco.rpt lists, {folder}/{name}; base {build}/{block}: {state}"

    # Run names are the project's own labels, which no report holds.
    names = dict(item.split("=", 1) for item in arguments.run_name)
    def run_label(block):
        name = names.get(block, "unnamed")
        return f"sign-off run {name} of {block} in {arguments.run[block]}"

    def parasitics_origin(block, corner):
        if arguments.parasitics == "signoff":
            return f"{run_label(block)}, parasitics/{arguments.corner_names[corner]}.spef"
        if arguments.parasitics == "fill":
            return (f"make fill-timing, {arguments.fill_dir}/{block}/filled/{corner}.spef; the sign-off's"
                    f" extraction with the metal fill as grounded metal, scaled to the corner")
        return f"{block} layout, {arguments.layout[block]}/final.{corner}.spef; the flow's extraction scaled to the corner"

    # The record that scripts/liberty_power.py left for each view
    def power_origin(block, corner):
        record = json.loads((Path(arguments.power) / f"power_{block}_{corner}.json").read_text())
        energies = ", ".join(f"{clock} {energy:.3f} pJ" for clock, energy in record["energy_pj"].items())
        if record["source"] == "signoff":
            source = (f"the {run_label(block)}, power_mw {record['reference_mw']:.3f} mW"
                      + "".join(f" with its {count['instances']} {name} at {count['power_mw']:.3f} mW each from their own run"
                                for name, count in record["hardened_blocks"].items())
                      + ", split between the clocks by flow/lib/handoff_power.tcl")
        else:
            source = (f"the flow's power report, {record['reference_mw']:.3f} mW (flow/lib/handoff_power.tcl on"
                      f" {arguments.layout[block]}/final.v with these parasitics and the activity of the"
                      f" {run_label(block)})")
        return (f"power by scripts/liberty_power.py from {source}: leakage {record['leakage_mw']:.4f} mW,"
                f" {energies} a clock transition")

    origins = {}
    for block in BLOCKS:
        origins[f"{block}.gds"] = layout_origin(block, "final.gds")
        origins[f"{block}.v"] = layout_origin(block, "final.v")
        origins[f"{block}.spares.csv"] = f"make handoff, scripts/spare_list.py from {arguments.layout[block]}/final.def"
        origins[f"{block}.lef"] = (f"make handoff, slow session of flow/lib/handoff_views.tcl"
                                   f" on {arguments.layout[block]}/final.odb")
        for corner in ("slow", "typ", "fast"):
            origins[f"{block}_{corner}.lib"] = (f"make handoff, {corner} session of flow/lib/handoff_views.tcl"
                                                f" with {parasitics_origin(block, corner)};"
                                                f" {power_origin(block, corner)}")
            for mode in ("func", "shift", "capture"):
                origins[f"{block}.{mode}.{corner}.sdc"] = (f"make handoff, {corner} session of"
                                                           f" flow/lib/handoff_views.tcl from constraints/{block}.{mode}.sdc")
        for corner in ("slow", "typ", "fast"):
            origins[f"{block}.{corner}.spef"] = parasitics_origin(block, corner)
        origins[f"signoff/{block}/report.json"] = f"{run_label(block)}, report.json"
        origins[f"signoff/{block}/summary.txt"] = f"make handoff, scripts/handoff_files.py from that report"

    files = sorted(path for path in folder.rglob("*") if path.is_file() and path.name != "manifest.txt")
    unknown = [str(path.relative_to(folder)) for path in files if str(path.relative_to(folder)) not in origins]
    absent = [name for name in origins if not (folder / name).is_file()]
    if unknown or absent:
        for name in unknown:
            print(f"handoff: {name} has no origin in the manifest")
        for name in absent:
            print(f"handoff: {name} was not made")
        return 1

    models = sum(1 for line in Path(arguments.rules).read_text().splitlines() if line.startswith("DensityModel"))
    units = []
    for path in sorted(folder.glob("*.spef")):
        with open(path) as stream:
            head = [next(stream, "") for _ in range(20)]
        found = [line.split(None, 1)[1].strip() for line in head if line.startswith(("*C_UNIT", "*R_UNIT"))]
        units.append(f"{path.name} {' '.join(found)}")
    lines = [
        "# Sylhet-DOF hand-off views",
        f"commit {commit}",
        "tree " + ("clean" if not changed else f"dirty, {len(changed)} paths changed: "
                   + ", ".join(line[3:] for line in changed)),
        *(f"{block}: layout {arguments.layout[block]}, {run_label(block)}" for block in BLOCKS),
        f"parasitics {arguments.parasitics}",
        f"extraction rules {arguments.rules}: {models} density model"
        + (", so nominal values only and no corner of their own" if models == 1 else "s"),
        "units of the SPEF files: " + "; ".join(units),
        "",
        "# file, bytes, SHA-256, made by",
    ]
    for path in files:
        name = str(path.relative_to(folder))
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{origins[name]}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files in {folder}/manifest.txt, commit {commit[:7]}"
          f" with the tree {'clean' if not changed else 'dirty'}")
    return 0


def add_block_options(command):
    command.add_argument("--layout", action="append", required=True, metavar="BLOCK=FOLDER",
                         help="the folder of a block's final layout")
    command.add_argument("--run", action="append", required=True, metavar="BLOCK=FOLDER",
                         help="the folder of a block's sign-off run")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("match", help="the sign-off runs are of the layouts handed off")
    command.add_argument("--build", required=True)
    add_block_options(command)
    command.set_defaults(command_run=match)

    command = commands.add_parser("summary", help="each check of a sign-off report in a line")
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(command_run=summary)

    command = commands.add_parser("manifest", help="every hand-off file with its origin")
    command.add_argument("--dir", required=True)
    command.add_argument("--build", required=True)
    add_block_options(command)
    command.add_argument("--parasitics", choices=["signoff", "flow", "fill"], required=True)
    command.add_argument("--fill-dir", default="build/fill_timing")
    command.add_argument("--layout-version", required=True)
    command.add_argument("--synth-version", required=True)
    command.add_argument("--corner-name", action="append", default=[], metavar="CORNER=NAME")
    command.add_argument("--rules", required=True, help="the flow's extraction rules")
    command.add_argument("--power", required=True, help="the folder of the power records of each view")
    command.add_argument("--run-name", action="append", default=[], metavar="BLOCK=NAME")
    command.set_defaults(command_run=manifest)

    arguments = parser.parse_args()
    if arguments.command in ("match", "manifest"):
        arguments.layout = dict(item.split("=", 1) for item in arguments.layout)
        arguments.run = dict(item.split("=", 1) for item in arguments.run)
        arguments.blocks = list(arguments.layout)
        if sorted(arguments.blocks) != sorted(arguments.run) or sorted(arguments.blocks) != sorted(BLOCKS):
            parser.error(f"--layout and --run must each name every block once: {', '.join(BLOCKS)}")
    if arguments.command == "manifest":
        arguments.corner_names = dict(item.split("=", 1) for item in arguments.corner_name)
    return arguments.command_run(arguments)


if __name__ == "__main__":
    sys.exit(main())
