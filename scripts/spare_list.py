#!/usr/bin/env python3
"""Spare cells of a routed block, free or used, for metal-only fixes: spare_list.py DEF CSV --cell-lef LEF"""

import argparse
import csv
import re
import sys

NAME = re.compile(r"^spare_(?P<group>\w+?)_(?:(?P<tie>tie)|(?P<cell>[a-z0-9]+_\d+))_(?P<index>\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cell_inputs(lef_path):
    """Signal input pins of every macro in the cell LEF."""
    inputs = {}
    macro = pin = direction = use = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                if direction == "INPUT" and use not in ("POWER", "GROUND"):
                    inputs[macro].add(pin)
                pin = None
            elif words[0] == "END" and macro and words[1:2] == [macro]:
                macro = None
    return inputs


def read_def(def_path):
    """Units, spare and tie components, and the net on each of their pins."""
    dbu = None
    rows = []
    nets = {}
    section = None
    seen_nets = False
    state = None
    with open(def_path) as handle:
        for line in handle:
            # wiring of a net, up to its closing semicolon
            if state == "wiring":
                if ";" in line:
                    state = None
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
                seen_nets = True
            elif words[0] == "END" and words[1:2] in (["COMPONENTS"], ["NETS"]):
                section = None
            elif section == "components" and words[0] == "-" and words[1].startswith("spare_"):
                match = COMPONENT.match(line)
                name = NAME.match(words[1])
                if not match or not name:
                    sys.exit(f"{def_path}: spare line not understood: {line.strip()}")
                master = match.group(2)
                if not name.group("tie") and master != "sg13g2_" + name.group("cell"):
                    sys.exit(f"{def_path}: {words[1]} is a {master}")
                rows.append({"group": name.group("group"), "instance": words[1], "cell": master,
                             "x": int(match.group(4)), "y": int(match.group(5)), "orientation": match.group(6),
                             "role": "tie" if name.group("tie") else "spare"})
            elif section == "nets":
                index = 0
                while index < len(words):
                    word = words[index]
                    if state is None and word == "-" and index + 1 < len(words):
                        net = words[index + 1]
                        state = "connections"
                        index += 2
                        continue
                    if state == "connections" and word == "(":
                        if ")" not in words[index:]:
                            sys.exit(f"{def_path}: connection not understood: {line.strip()}")
                        close = words.index(")", index)
                        if words[index + 1].startswith("spare_"):
                            nets[(words[index + 1], words[index + 2])] = net
                        index = close + 1
                        continue
                    if word == ";":
                        state = None
                    elif state == "connections" and word == "+":
                        state = "wiring"
                    index += 1
    if dbu is None:
        sys.exit(f"{def_path}: no UNITS line")
    if not seen_nets:
        sys.exit(f"{def_path}: no NETS section")
    return dbu, rows, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("csv_path", metavar="CSV")
    parser.add_argument("--cell-lef", required=True, help="the kit's cell LEF, for the spares' input pins")
    arguments = parser.parse_args()

    inputs = cell_inputs(arguments.cell_lef)
    dbu, rows, nets = read_def(arguments.def_path)
    spares = [row for row in rows if row["role"] == "spare"]
    if not spares:
        sys.exit(f"{arguments.def_path}: no spare cells")

    # Free means every input on a tie net of the spare's own group, used
    # means every input taken by a fix.
    faults = []
    for row in rows:
        if row["role"] == "tie":
            row["state"] = "-"
            continue
        if not inputs.get(row["cell"]):
            faults.append(f"{row['instance']}: the cell LEF has no {row['cell']} with input pins")
            continue
        tie = re.compile(rf"^spare_{re.escape(row['group'])}_low_\d+$")
        pins = {pin: nets.get((row["instance"], pin)) for pin in sorted(inputs[row["cell"]])}
        floating = [pin for pin, net in pins.items() if net is None]
        tied = [pin for pin, net in pins.items() if net and tie.match(net)]
        taken = [pin for pin, net in pins.items() if net and not tie.match(net)]
        if floating:
            faults.append(f"{row['instance']}: input {', '.join(floating)} on no net")
        elif tied and taken:
            faults.append(f"{row['instance']}: inputs partly tied, "
                          + ", ".join(f"{pin} on {pins[pin]}" for pin in sorted(pins)))
        row["state"] = "used" if taken else "free"
    if faults:
        for fault in faults:
            print(f"{arguments.def_path}: {fault}")
        sys.exit(f"{arguments.def_path}: {len(faults)} of {len(spares)} spare cells neither free nor used, no list written")

    with open(arguments.csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "role", "state"])
        for row in sorted(rows, key=lambda row: (row["group"], row["instance"])):
            writer.writerow([row["group"], row["instance"], row["cell"], f"{row['x'] / dbu:.3f}",
                             f"{row['y'] / dbu:.3f}", row["orientation"], row["role"], row["state"]])
    groups = sorted({row["group"] for row in rows})
    used = sum(row["state"] == "used" for row in spares)
    print(f"{arguments.csv_path}: {len(spares)} spare cells ({len(spares) - used} free, {used} used)"
          f" and {len(rows) - len(spares)} ties in {len(groups)} groups")


if __name__ == "__main__":
    main()
