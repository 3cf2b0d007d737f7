#!/usr/bin/env python3
"""Supply feed points of a block for the sign-off's drop analysis, as TOML.

The top is fed where the chip's grid meets it, at both ends of every
TopMetal2 strap at the block's edges. A tile is fed where the top's
TopMetal1 straps cross its Metal5 straps, at the place of one instance.
"""
import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"feed points: no {name} section in the DEF")
    return match.group(1)


def units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        sys.exit("feed points: no UNITS in the DEF")
    return int(match.group(1))


def stripes(text, net, layer):
    """Centre lines ((x0, y0), (x1, y1)) of a supply net's stripes on a layer."""
    body = section(text, "SPECIALNETS")
    match = re.search(rf"^    - {net} (.*?);\s*$", body, re.S | re.M)
    if not match:
        sys.exit(f"feed points: no special net {net}")
    found = []
    pattern = rf"{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
    for x0, y0, x1, y1 in re.findall(pattern, match.group(1)):
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        found.append(((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))))
    if not found:
        sys.exit(f"feed points: {net} has no {layer} stripes")
    return found


def pin_shapes(text, net, layer):
    """Boxes of a supply pin's shapes on a layer, placed."""
    body = section(text, "PINS")
    boxes = []
    for block in re.split(r"\n    - ", "\n" + body):
        if not block.startswith(f"{net} + NET {net} "):
            continue
        shapes = []
        for line in block.splitlines():
            shape = re.match(rf"\s*\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape:
                shapes.append([int(value) for value in shape.groups()])
            placed = re.match(r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", line)
            if placed:
                x, y = int(placed.group(1)), int(placed.group(2))
                boxes += [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in shapes]
                shapes = []
    if not boxes:
        sys.exit(f"feed points: pin {net} has no {layer} shapes")
    return boxes


def top_points(text, inset):
    dbu = units(text)
    points = {}
    for net in NETS:
        points[net] = []
        for x0, y0, x1, y1 in pin_shapes(text, net, "TopMetal2"):
            y = (y0 + y1) / 2 / dbu
            points[net] += [("TopMetal2", x0 / dbu + inset, y), ("TopMetal2", x1 / dbu - inset, y)]
    return points


def tile_points(top, tile, instance):
    top_dbu, tile_dbu = units(top), units(tile)
    match = re.search(rf"^    - {re.escape(instance)} dof_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) N ;", top, re.M)
    if not match:
        sys.exit(f"feed points: no unturned dof_tile instance {instance} in the top's DEF")
    origin_x, origin_y = int(match.group(1)) / top_dbu, int(match.group(2)) / top_dbu
    size = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", tile, re.M)
    if not size:
        sys.exit("feed points: no DIEAREA in the tile's DEF")
    width, height = int(size.group(1)) / tile_dbu, int(size.group(2)) / tile_dbu

    points = {}
    for net in NETS:
        straps = [(x0 / top_dbu - origin_x, y0 / top_dbu - origin_y, y1 / top_dbu - origin_y)
                  for (x0, y0), (x1, y1) in stripes(top, net, "TopMetal1")]
        straps = [strap for strap in straps if 0 < strap[0] < width and strap[1] < height and strap[2] > 0]
        points[net] = []
        for (x0, y), (x1, _) in stripes(tile, net, "Metal5"):
            y /= tile_dbu
            for x in sorted({round(x, 3) for x, bottom, top_end in straps if bottom <= y <= top_end}):
                if x0 / tile_dbu <= x <= x1 / tile_dbu:
                    points[net].append(("Metal5", x, y))
        if not points[net]:
            sys.exit(f"feed points: no TopMetal1 strap of {net} crosses the tile's Metal5 straps")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--tile", help="the tile's final DEF; feeds the tile at --instance")
    parser.add_argument("--instance", default="u_tile0")
    parser.add_argument("--inset", type=float, default=5.0, help="distance of a strap end's point from the edge, um")
    args = parser.parse_args()

    top = read(args.top)
    if args.tile:
        points = tile_points(top, read(args.tile), args.instance)
        source = f"where the top's TopMetal1 straps cross the Metal5 straps of {args.instance}"
    else:
        points = top_points(top, args.inset)
        source = f"at both ends of every TopMetal2 strap, {args.inset} um inside the block's edge"

    print(f"# Generated by scripts/feed_points.py from the final DEFs; do not edit.")
    print(f"# Supply feed points {source}.")
    print("[power]")
    for net in NETS:
        rows = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        print(f"sources.{net} = [\n  {rows}]")


if __name__ == "__main__":
    main()
