"""Fill of a routed block: python3 fill.py GDS TOP FILL.txt REPORT.txt [options]

Reads the block's GDS without fill and writes fill rectangles, one a line
as 'LAYER x1 y1 x2 y2' in database units, and a table of each layer's
density before and after fill. It fails where a layer misses the kit's
density range on the die or in any window.
"""

import argparse
import json
import os
import subprocess
import sys
import time

import klayout.db as db

# Kit rules, typed in from the SG13G2 Layout Rules, sections 5.6 Activ:filler,
# 5.9 GatPoly:filler, 5.18 Metal(n):filler, 5.23 TopMetal1:filler and 5.26
# TopMetal2:filler. Each spacing here is the rule's least value plus a small
# margin, and the fill's size and gap lie inside the rule's bounds.
#   size: largest side of a piece (the rule's maximum width)
#   least: the rule's minimum width
#   gap: space between pieces
#   edge: space to the die's edge
#   spacing: (GDS layer, datatype, space) of shapes the fill keeps clear of
TRANS = (26, 0)
RULES = {
    "Activ": dict(gds=(1, 22), size=5.0, least=1.0, gap=0.6, edge=1.0, cells=True,
                  spacing=[((1, 0), 0.6), ((5, 0), 1.2), ((6, 0), 1.2), ((31, 0), 1.1),
                           ((32, 0), 1.1), (TRANS, 1.1), ((46, 21), 1.6)]),
    "GatPoly": dict(gds=(5, 22), size=5.0, least=0.7, gap=1.0, edge=1.0, cells=True,
                    spacing=[((1, 0), 1.2), ((1, 22), 1.2), ((5, 0), 1.2), ((6, 0), 1.2),
                             ((14, 0), 1.2), ((7, 21), 1.2), ((28, 0), 1.2), ((31, 0), 1.2),
                             ((32, 0), 1.2), (TRANS, 1.2)]),
    "Metal1": dict(gds=(8, 22), size=5.0, least=1.0, gap=0.5, edge=1.0, wire=(8, 0)),
    "Metal2": dict(gds=(10, 22), size=5.0, least=1.0, gap=0.5, edge=1.0, wire=(10, 0)),
    "Metal3": dict(gds=(30, 22), size=5.0, least=1.0, gap=0.5, edge=1.0, wire=(30, 0)),
    "Metal4": dict(gds=(50, 22), size=5.0, least=1.0, gap=0.5, edge=1.0, wire=(50, 0)),
    "Metal5": dict(gds=(67, 22), size=5.0, least=1.0, gap=0.5, edge=1.0, wire=(67, 0)),
    "TopMetal1": dict(gds=(126, 22), size=10.0, least=5.0, gap=3.2, edge=3.2, wire=(126, 0),
                      trans=4.9),
    "TopMetal2": dict(gds=(134, 22), size=10.0, least=5.0, gap=3.2, edge=3.2, wire=(134, 0),
                      trans=4.9),
}
METAL_WIRE_SPACE = 0.5
METAL_TRANS_SPACE = 1.1
TOP_WIRE_SPACE = 3.2

# Density ranges (fractions) of the SG13G2 Layout Rules on the whole die
# and in every 800 um window stepped by 400 um, sections 5.6 (AFil.g to
# AFil.g3), 5.9 (GFil.g), 5.16 and 5.17 (M1.j, M1.k, Mn.j, Mn.k), 5.18
# (MFil.h, MFil.k), 5.22 (TM1.c, TM1.d) and 5.25 (TM2.c, TM2.d). The kit's
# deck steps the windows from the lower left corner and adds a last row and
# column flush with the upper and right edges, and so do we.
WINDOW_SIZE = 800.0
WINDOW_STEP = 400.0
DENSITY = {
    "Activ": dict(die=(0.35, 0.55), window=(0.25, 0.65)),
    "GatPoly": dict(die=(0.15, 1.0)),
    "TopMetal1": dict(die=(0.25, 0.70)),
    "TopMetal2": dict(die=(0.25, 0.70)),
}
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    DENSITY[name] = dict(die=(0.35, 0.60), window=(0.25, 0.75))

# Metal layers from the bottom, for the layers above and below a wire
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("fill")
parser.add_argument("report")
parser.add_argument("--keep-out", action="append", default=[],
                    help="MASTER:LAYER,LAYER or MASTER:all, no fill over its instances")
parser.add_argument("--lane", action="append", default=[],
                    help="LAYER:x|y:FIRST:PITCH:WIDTH, bands kept free for the parent's straps")
parser.add_argument("--pattern", action="append", default=[],
                    help="LAYER:SIZE:GAP:SPACE[:PASSES], SIZE also as XxY, another fill pattern")
parser.add_argument("--clear-wires",
                    help="rectangles 'LAYER x1 y1 x2 y2' in um of wires that the fill keeps clear of")
parser.add_argument("--clearance", action="append", default=[],
                    help="LAYER:SIDE:ADJACENT[:SIDE:ADJACENT] or all:..., in um, from the wires of that "
                         "layer on their own layer and on the layers above and below; the second pair "
                         "is the closer clearance of a window that would miss its density")
parser.add_argument("--processes", type=int, default=4)
parser.add_argument("--layers", help="fill these layers alone, as one of the processes")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"fill: no cell {args.top} in {args.gds}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(gds, near=None):
    index = layout.find_layer(*gds)
    if index is None:
        return db.Region()
    shapes_in = top.begin_shapes_rec(index)
    if near is not None:
        shapes_in.region = near
    region = db.Region(shapes_in)
    region.merge()
    return region


for entry in args.pattern:
    name, size, gap, space, *passes = entry.split(":")
    if name not in RULES:
        sys.exit(f"fill: unknown layer {name} in --pattern")
    size_x, _, size_y = size.partition("x")
    RULES[name].update(size=float(size_x), size_y=float(size_y or size_x), gap=float(gap),
                       wire_space=float(space), passes=int(passes[0]) if passes else 2)

def clearance_entry(entry):
    fields = entry.split(":")
    try:
        values = [float(value) for value in fields[1:]]
    except ValueError:
        values = []
    if fields[0] != "all" and fields[0] not in STACK:
        sys.exit(f"fill: unknown layer {fields[0]} in --clearance {entry}")
    if len(values) not in (2, 4) or min(values) < 0:
        sys.exit(f"fill: bad --clearance {entry}, give LAYER:SIDE:ADJACENT[:SIDE:ADJACENT] in um")
    if len(values) == 4 and (values[2] > values[0] or values[3] > values[1]):
        sys.exit(f"fill: the closer clearance of --clearance {entry} is wider than the first")
    return fields[0], (values[:2], values[2:] or [0.0, 0.0])


def read_wires(path):
    wires = {name: db.Region() for name in STACK}
    with open(path) as rectangles:
        for number, line in enumerate(rectangles, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] not in wires:
                sys.exit(f"fill: unknown layer {fields[0]} in {path} line {number}")
            try:
                x1, y1, x2, y2 = (um(float(value)) for value in fields[1:])
            except ValueError:
                sys.exit(f"fill: {path} line {number} is no 'LAYER x1 y1 x2 y2' in um")
            if x1 >= x2 or y1 >= y2:
                sys.exit(f"fill: {path} line {number} is an empty rectangle")
            wires[fields[0]].insert(db.Box(x1, y1, x2, y2))
    for region in wires.values():
        region.merge()
    return wires


clearances = {}
for entry in args.clearance:
    layer, distances = clearance_entry(entry)
    clearances[layer] = distances
if bool(clearances) != bool(args.clear_wires):
    sys.exit("fill: --clear-wires and --clearance go together")
wires = read_wires(args.clear_wires) if args.clear_wires else {}


def zone(name, closer):
    """Where the fill of a layer keeps clear of the wires on it and beside it."""
    region = db.Region()
    if not wires or name not in STACK:
        return region
    index = STACK.index(name)
    for other in STACK[max(index - 1, 0):index + 2]:
        distances = clearances.get(other, clearances.get("all"))
        if distances is None or wires[other].is_empty():
            continue
        side, adjacent = distances[1] if closer else distances[0]
        region += wires[other].sized(um(side if other == name else adjacent))
    region.merge()
    return region


# instance outlines by master
outlines = {}
for instance in top.each_inst():
    outlines.setdefault(instance.cell.name, db.Region()).insert(instance.bbox())
every_cell = db.Region()
for region in outlines.values():
    every_cell += region
every_cell.merge()

keep_out = {name: db.Region() for name in RULES}
for entry in args.keep_out:
    master, layers = entry.split(":")
    if master not in outlines:
        sys.exit(f"fill: no instance of {master} to keep fill off")
    names = list(RULES) if layers == "all" else layers.split(",")
    for name in names:
        if name not in RULES:
            sys.exit(f"fill: unknown layer {name} in --keep-out")
        keep_out[name] += outlines[master]

die = top.bbox()
lanes = {name: db.Region() for name in RULES}
lane_settings = {}
for entry in args.lane:
    name, axis, first, pitch, width = entry.split(":")
    if name not in RULES or axis not in ("x", "y"):
        sys.exit(f"fill: bad --lane {entry}")
    first, pitch, width = um(float(first)), um(float(pitch)), um(float(width))
    lane_settings[name] = (axis, first, pitch, width)
    start, end = (die.left, die.right) if axis == "x" else (die.bottom, die.top)
    center = first
    while center - pitch + width // 2 > start:
        center -= pitch
    while center - width // 2 < end:
        low, high = center - width // 2, center + width // 2
        if axis == "x":
            lanes[name].insert(db.Box(low, die.bottom, high, die.top))
        else:
            lanes[name].insert(db.Box(die.left, low, die.right, high))
        center += pitch


def cut_lines(axis, positions, gap):
    cuts = db.Region()
    for low in positions:
        if axis == "x":
            cuts.insert(db.Box(low, die.bottom - um(20), low + gap, die.top + um(20)))
        else:
            cuts.insert(db.Box(die.left - um(20), low, die.right + um(20), low + gap))
    return cuts


def grid_cuts(name, rule, shift=0):
    # Gap lines on a grid tied to the die's origin, so that pieces of
    # neighbouring free areas never come closer than the gap. Across a lane
    # the lanes themselves part the pieces, and each band between two lanes
    # is split evenly into pieces no wider than the rule allows.
    gap = um(rule["gap"])
    cuts = db.Region()
    for axis in ("x", "y"):
        start, end = (die.left, die.right) if axis == "x" else (die.bottom, die.top)
        lane = lane_settings.get(name)
        if lane and lane[0] == axis:
            _, first, pitch, width = lane
            band = pitch - width
            size = um(rule["size"] if axis == "x" else rule.get("size_y", rule["size"]))
            count = -(-(band + gap) // (size + gap))
            piece = (band - (count - 1) * gap) // count
            positions = []
            low = first + width // 2
            while low > start:
                low -= pitch
            while low < end:
                positions += [low + k * (piece + gap) + piece for k in range(count - 1)]
                low += pitch
        else:
            size = rule["size"] if axis == "x" else rule.get("size_y", rule["size"])
            pitch = um(size + rule["gap"])
            positions = range(start - pitch + int(shift * pitch), end + pitch, pitch)
        cuts += cut_lines(axis, positions, gap)
    return cuts


def fill_layer(name, rule, made):
    started = time.time()
    drawn_gds = rule.get("wire", rule["gds"][:1] + (0,))
    drawn = shapes(drawn_gds)
    if "wire" in rule:
        pins = shapes((rule["wire"][0], 2))
        space = rule.get("wire_space", TOP_WIRE_SPACE if rule["least"] >= 5.0 else METAL_WIRE_SPACE)
        blockers = (drawn + pins).sized(um(space))
        blockers += shapes(TRANS).sized(um(rule.get("trans", METAL_TRANS_SPACE)))
    else:
        # Device layers go only where no cell stands, so only the shapes
        # near those gaps are read.
        outside = db.Region(die.enlarged(-um(rule["edge"]), -um(rule["edge"]))) - every_cell
        near = outside.sized(um(2.0))
        blockers = every_cell.dup()
        for gds, space in rule["spacing"]:
            region = made[gds] if gds in made else shapes(gds, near)
            blockers += region.sized(um(space))
    # fill that a block below brings along
    present = shapes(rule["gds"])
    blockers += present.sized(um(rule["gap"]))
    free = db.Region(die.enlarged(-um(rule["edge"]), -um(rule["edge"])))
    free -= blockers
    free -= keep_out[name]
    free -= lanes[name]
    zone_first = zone(name, False)
    boxes = place(free - zone_first, rule)
    pieces = db.Region([db.Box(*box) for box in boxes])
    material = drawn + present
    material.merge()

    # Where a window would miss its density, the fill comes back to the
    # closer clearance there.
    closer = 0
    if not zone_first.is_empty():
        short = [window for window, density in windows(name, covered(material, pieces))
                 if density < DENSITY[name]["window"][0]]
        if covered(material, pieces).area() / area < DENSITY[name]["die"][0]:
            short = [die]
        if short:
            closer = len(short)
            second = free & db.Region(short)
            second -= zone(name, True)
            second -= pieces.sized(um(rule["gap"]))
            boxes += place(second, rule)
            pieces = db.Region([db.Box(*box) for box in boxes])

    # The clearance costs the fill that the grid cells round the cleared area
    # would take without it, less the fill that they hold. They are whole
    # cells of the first grid, so that both fills meet the same edges.
    cost = 0
    if not zone_first.is_empty():
        pitch = um(rule["size"] + rule["gap"])
        shift = db.Trans(-die.left, -die.bottom)
        near = zone_first.sized(pitch).transformed(shift).snapped(pitch, pitch).transformed(shift.inverted())
        normal = sum(db.Box(*box).area() for box in place(free & near, rule))
        cost = (normal - (pieces & near).area()) / area

    before = material.area() / area
    after = covered(material, pieces).area() / area
    low, high = DENSITY[name]["die"]
    misses = []
    if not low <= after <= high:
        misses.append(f"{name} covers {100 * after:.2f}% of the die, outside {100 * low:.0f}% to {100 * high:.0f}%")
    densities = windows(name, covered(material, pieces))
    if densities:
        low, high = DENSITY[name]["window"]
        for window, density in densities:
            if not low <= density <= high:
                misses.append(f"{name} covers {100 * density:.2f}% of the window ({window.left * dbu:.0f}, "
                              f"{window.bottom * dbu:.0f}) to ({window.right * dbu:.0f}, {window.top * dbu:.0f}) um, "
                              f"outside {100 * low:.0f}% to {100 * high:.0f}%")
    least = min((density for _, density in densities), default=None)
    print(f"fill: {name} {100 * before:.2f}% -> {100 * after:.2f}% ({len(boxes)} pieces, "
          f"{time.time() - started:.0f} s)" + (f", clearance {100 * cost:.2f}% of the die" if cost else ""),
          flush=True)
    result = dict(name=name, before=before, after=after, pieces=len(boxes), least=least, cost=cost,
                  cleared=not zone_first.is_empty(), closer=closer, misses=misses)
    return result, boxes, pieces


def place(free, rule):
    # A free part of a grid cell that is not a rectangle gives rectangles
    # one by one, each the largest that is left and each a gap from the
    # ones before, so that no piece is narrower than the rule's least width
    # and pieces stay a gap apart.
    least = um(rule["least"])
    gap = um(rule["gap"])
    # A second grid, shifted by half a cell, takes what the first one left.
    # Parts of one cell can lie apart around a blocker's corner, so every
    # part first gives way to the pieces already taken next to it.
    boxes = []
    bucket = um(rule["size"] + rule["gap"])
    for shift in (0, 0.5)[:rule.get("passes", 2)]:
        start_count = len(boxes)
        taken = {}
        for polygon in (free - grid_cuts(rule["name"], rule, shift)).each():
            area_box = polygon.bbox()
            column, row = area_box.center().x // bucket, area_box.center().y // bucket
            near = [db.Box(*box).enlarged(gap, gap) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                    for box in taken.get((column + dx, row + dy), [])]
            near = [box for box in near if box.overlaps(area_box)]
            rest = db.Region(polygon)
            if near:
                rest -= db.Region(near)
            while not rest.is_empty():
                candidates = []
                for part in rest.each():
                    if part.is_box():
                        candidates.append(part.bbox())
                        continue
                    candidates += [piece.bbox() for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
                                   for piece in part.decompose_trapezoids(mode)]
                candidates = [box for box in candidates if box.width() >= least and box.height() >= least]
                if not candidates:
                    break
                box = max(candidates, key=lambda box: box.area())
                boxes.append((box.left, box.bottom, box.right, box.top))
                taken.setdefault((column, row), []).append(boxes[-1])
                rest -= db.Region(box.enlarged(gap, gap))
        placed = db.Region([db.Box(*box).enlarged(gap, gap) for box in boxes[start_count:]])
        free = free - placed
    return boxes


def covered(material, pieces):
    # The pieces keep a space from every shape, so the sum is left unmerged,
    # which makes its area in a window about a hundred times quicker.
    total = material + pieces
    total.merged_semantics = False
    return total


def window_spans(low, high):
    size, step = um(WINDOW_SIZE), um(WINDOW_STEP)
    if high - low <= size:
        return [(low, high)]
    spans = [(low + index * step, low + index * step + size) for index in range((high - low - size) // step + 1)]
    if spans[-1][1] < high:
        spans.append((high - size, high))
    return spans


def windows(name, material):
    """Density of each window of a layer that has a window rule"""
    if "window" not in DENSITY[name]:
        return []
    found = []
    for left, right in window_spans(die.left, die.right):
        for bottom, top in window_spans(die.bottom, die.top):
            window = db.Box(left, bottom, right, top)
            found.append((window, material.area(window) / window.area()))
    return found


def fill_group(names):
    made, results = {}, []
    for name in names:
        result, boxes, pieces = fill_layer(name, RULES[name], made)
        made[RULES[name]["gds"]] = pieces
        results.append((result, boxes))
    return results


area = die.area()
for name, rule in RULES.items():
    rule["name"] = name
if args.layers:
    results = fill_group(args.layers.split(","))
    with open(args.fill, "w") as fill_out:
        for result, boxes in results:
            for box in boxes:
                fill_out.write(f"{result['name']} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    with open(args.report, "w") as report:
        json.dump([result for result, _ in results], report)
    sys.exit(0)

# Activ and then GatPoly, which keeps clear of the Activ fill, and each
# metal alone, each group in a process of its own
groups = [["Activ", "GatPoly"]] + [[name] for name in RULES if name not in ("Activ", "GatPoly")]
waiting = list(enumerate(groups))
running = []
failed = []
while waiting or running:
    while waiting and len(running) < args.processes:
        index, group = waiting.pop(0)
        command = [sys.executable] + sys.argv + ["--layers", ",".join(group)]
        command[command.index(args.fill)] = f"{args.fill}.{index}"
        command[command.index(args.report)] = f"{args.report}.{index}"
        running.append((index, subprocess.Popen(command)))
    time.sleep(1)
    for entry in list(running):
        if entry[1].poll() is not None:
            running.remove(entry)
            if entry[1].returncode != 0:
                failed.append(groups[entry[0]])
if failed:
    sys.exit(f"fill: the fill of {failed} failed")

results = []
with open(args.fill, "w") as fill_out:
    for index in range(len(groups)):
        with open(f"{args.fill}.{index}") as part:
            fill_out.write(part.read())
        with open(f"{args.report}.{index}") as part:
            results += json.load(part)
        os.remove(f"{args.fill}.{index}")
        os.remove(f"{args.report}.{index}")

# The least window is the least density of the layer's 800 um windows, and
# the clearance column the fill area that the clearance from the given wires
# took, in percent of the die.
misses = [miss for result in results for miss in result["misses"]]
with open(args.report, "w") as report:
    report.write(f"density of {args.top}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um\n")
    report.write(f"{'layer':<10} {'before':>8} {'after':>8} {'pieces':>8} {'window':>8} {'clearance':>10}\n")
    for result in results:
        least = f"{100 * result['least']:7.2f}%" if result["least"] is not None else f"{'--':>8}"
        cost = f"{100 * result['cost']:9.2f}%" if result["cleared"] else f"{'--':>10}"
        report.write(f"{result['name']:<10} {100 * result['before']:7.2f}% {100 * result['after']:7.2f}% "
                     f"{result['pieces']:8d} {least} {cost}\n")
    if wires:
        count = sum(region.count() for region in wires.values())
        settings = ", ".join(f"{layer} {first[0]:g} and {first[1]:g} um, closer {second[0]:g} and {second[1]:g} um"
                             for layer, (first, second) in clearances.items())
        report.write(f"clearance beside and above or below {count} merged wire shapes of {args.clear_wires}: {settings}\n")
    for result in results:
        if result["closer"]:
            report.write(f"{result['name']}: closer clearance in the windows short of density ({result['closer']})\n")
    for miss in misses:
        report.write(f"density missed: {miss}\n")
if misses:
    sys.exit(f"fill: {len(misses)} density faults, see {args.report}")
