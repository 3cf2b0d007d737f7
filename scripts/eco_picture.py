#!/usr/bin/env python3
"""Picture of an ECO's cells among the base's: eco_picture.py DEF PNG X0 Y0 X1 Y1 [--scale PX_PER_UM]

Cells of the DEF inside the window (um) are drawn as their boxes: the new
cells (u_eco_*) red, the spares that the ECO took orange, other spares
green, the E17 data flops blue and every other cell grey. Fill is left out.
"""

import argparse
import re
import struct
import sys
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COLORS = {
    "new": (220, 30, 30),
    "taken": (255, 150, 0),
    "spare": (40, 170, 60),
    "flop": (40, 90, 230),
    "cell": (170, 170, 170),
}
BACKGROUND = (255, 255, 255)


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def taken_spares(def_path):
    """spares whose inputs left their tie nets: any spare on a net not named spare_*_low_*"""
    taken = set()
    section = False
    net = ""
    for line in open(def_path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        if line.lstrip().startswith("- "):
            net = line.lstrip()
        elif net:
            net += line
        if net and line.rstrip().endswith(";"):
            connections = net.split("+ ROUTED")[0]
            if not re.match(r"- spare_\w+_low_\d+", net):
                taken.update(re.findall(r"\(\s*(spare_\w+?_(?!tie)\w+_\d+)\s+\w+\s*\)", connections))
            net = ""
    return taken


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("window", nargs=4, type=float)
    parser.add_argument("--scale", type=float, default=2.0)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    taken = taken_spares(args.def_path)
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = [list(BACKGROUND) * width for _ in range(height)]
    counts = {kind: 0 for kind in COLORS}
    dbu = None
    section = False
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        elif section and line.lstrip().startswith("- "):
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if "fill" in master or master not in sizes:
                continue
            left, bottom = int(x) / dbu, int(y) / dbu
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            if left > x1 or left + cell_width < x0 or bottom > y1 or bottom + cell_height < y0:
                continue
            if name.startswith("u_eco_"):
                kind = "new"
            elif name in taken:
                kind = "taken"
            elif name.startswith("spare_"):
                kind = "spare"
            elif name.startswith("u_output.m_axis_tdata"):
                kind = "flop"
            else:
                kind = "cell"
            counts[kind] += 1
            color = COLORS[kind]
            for row in range(max(0, int((y1 - bottom - cell_height) * args.scale)),
                             min(height, int((y1 - bottom) * args.scale) + 1)):
                for column in range(max(0, int((left - x0) * args.scale)),
                                    min(width, int((left + cell_width - x0) * args.scale) + 1)):
                    pixels[row][3 * column:3 * column + 3] = color
    if dbu is None:
        sys.exit(f"{args.def_path}: no UNITS line")
    if counts["cell"] == 0:
        sys.exit(f"{args.def_path}: no cell in the window {args.window}")
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} px, " + ", ".join(f"{counts[kind]} {kind}" for kind in COLORS))


if __name__ == "__main__":
    main()
