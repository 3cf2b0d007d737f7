#!/usr/bin/env python3
"""The worst register paths of a timing report, with their heavy stages.

Reads the report and the net lengths that flow/lib/path_table.tcl writes and
prints, for the worst paths of one path group, the slack, the ends and each
data stage whose driver carries more than a given load, with its wire.
"""
import argparse
import re
import sys

STAGE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
NET = re.compile(r"^\s+(\S+) \(net\)")


def read_paths(report, group):
    paths = []
    current = None
    with open(report) as text:
        for line in text:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "stages": [], "group": None, "data": True,
                           "launched": False, "net": None}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line:
                current["data"] = False
            elif "slack (" in line:
                current["slack"] = float(line.split()[0])
            elif current["data"]:
                net = NET.match(line)
                if net:
                    current["net"] = net.group(1)
                    if current["stages"] and current["stages"][-1].get("net") is None:
                        current["stages"][-1]["net"] = net.group(1)
                    continue
                stage = STAGE.match(line)
                if stage:
                    pin, cell = stage.group(5), stage.group(6)
                    if current["start"] in pin:
                        current["launched"] = True
                    if current["launched"]:
                        current["stages"].append({"pin": pin, "cell": cell, "load": 1000.0 * float(stage.group(2)),
                                                  "delay": float(stage.group(3)), "net": None})
    chosen = [path for path in paths if path["group"] == group and "slack" in path]
    if not chosen:
        sys.exit(f"path table: no path of group {group} in {report}")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("lengths")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--load", type=float, default=40.0, help="fF above which a stage is listed")
    parser.add_argument("--registers", action="store_true", help="leave out paths from ports")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    lengths = {}
    with open(arguments.lengths) as table:
        for line in table:
            fields = line.split("\t")
            if len(fields) != 2:
                sys.exit(f"path table: unparsed line in {arguments.lengths}: {line.strip()}")
            lengths[fields[0]] = float(fields[1])

    paths = read_paths(arguments.report, arguments.group)
    if arguments.registers:
        paths = [path for path in paths if "." in path["start"] or "$" in path["start"]]
    for index, path in enumerate(paths[: arguments.count], 1):
        heavy = [stage for stage in path["stages"] if stage["load"] > arguments.load]
        parts = []
        for stage in heavy:
            cell = stage["cell"].replace("sg13g2_", "")
            wire = lengths.get(stage["net"], 0.0)
            parts.append(f"{cell} {stage['load']:.0f} fF {wire:.0f} um")
        print(f"{index}\t{path['slack']:+.3f}\t{path['start']}\t{path['end']}\t{len(path['stages']) - 1}\t"
              + ("; ".join(parts) if parts else "-"))


main()
