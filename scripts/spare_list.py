#!/usr/bin/env python3
"""Spare cells of a routed block, for metal-only fixes: spare_list.py DEF CSV"""

import csv
import re
import sys

NAME = re.compile(r"^spare_(?P<group>\w+?)_(?:(?P<tie>tie)|(?P<cell>[a-z0-9]+_\d+))_(?P<index>\d+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_list.py DEF CSV")
    def_path, csv_path = sys.argv[1:]
    dbu = None
    rows = []
    section = None
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section == "components" and words[0] == "-" and words[1].startswith("spare_"):
                match = COMPONENT.match(line)
                name = NAME.match(words[1])
                if not match or not name:
                    sys.exit(f"{def_path}: spare line not understood: {line.strip()}")
                master = match.group(2)
                if not name.group("tie") and master != "sg13g2_" + name.group("cell"):
                    sys.exit(f"{def_path}: {words[1]} is a {master}")
                rows.append((name.group("group"), words[1], master, int(match.group(4)), int(match.group(5)),
                             match.group(6), "tie" if name.group("tie") else "spare"))
    if dbu is None:
        sys.exit(f"{def_path}: no UNITS line")
    spares = [row for row in rows if row[6] == "spare"]
    if not spares:
        sys.exit(f"{def_path}: no spare cells")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "instance", "cell", "x_um", "y_um", "orientation", "role"])
        for group, name, master, x, y, orient, role in sorted(rows):
            writer.writerow([group, name, master, f"{x / dbu:.3f}", f"{y / dbu:.3f}", orient, role])
    groups = sorted({row[0] for row in rows})
    print(f"{csv_path}: {len(spares)} spare cells and {len(rows) - len(spares)} ties in {len(groups)} groups")


if __name__ == "__main__":
    main()
