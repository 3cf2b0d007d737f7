#!/usr/bin/env python3
"""Base (front-end) layers of two GDS files must be equal: check_base_layers.py BEFORE AFTER [--top NAME] [--report FILE]

Exits 0 when they are equal, 1 when some differ and 2 when they could not be compared.
"""

import argparse
import os
import sys

import klayout.db as db

THREADS = 4
SHOWN = 5

# The layers are those of the layer table in the kit's SG13G2 Layout Rules
# that the SG13G2 Process Specification forms before Metal1 (section Main
# Processing Sequence and Cross-Section Schematic) and that the kit's KLayout
# DRC deck checks in its front-end group, with the recognition layers that
# mark front-end devices for that deck and for extraction.
PROCESS = [
    ("Activ", 1, {0: "drawing", 2: "pin", 20: "mask", 22: "filler", 23: "nofill",
                  26: "OPC", 27: "iOPC", 28: "noqrc"}),
    ("BiWind", 3, {0: "drawing", 26: "OPC"}),
    ("GatPoly", 5, {0: "drawing", 2: "pin", 22: "filler", 23: "nofill", 26: "OPC",
                    27: "iOPC", 28: "noqrc"}),
    ("Cont", 6, {0: "drawing", 26: "OPC"}),
    ("nSD", 7, {0: "drawing", 21: "block"}),
    ("PEmWind", 11, {0: "drawing"}),
    ("BasPoly", 13, {0: "drawing", 2: "pin"}),
    ("pSD", 14, {0: "drawing"}),
    ("NLDB", 15, {0: "drawing"}),
    ("SalBlock", 28, {0: "drawing"}),
    ("NWell", 31, {0: "drawing", 2: "pin"}),
    ("nBuLay", 32, {0: "drawing", 2: "pin", 21: "block"}),
    ("EmWind", 33, {0: "drawing", 26: "OPC"}),
    ("DeepCo", 35, {0: "drawing"}),
    ("ThickGateOx", 44, {0: "drawing"}),
    ("PLDB", 45, {0: "drawing"}),
    ("PWell", 46, {0: "drawing", 2: "pin", 21: "block"}),
    ("PEmPoly", 53, {0: "drawing"}),
    ("EmPoly", 55, {0: "drawing"}),
    ("LDMOS", 57, {0: "drawing"}),
    ("PBiWind", 58, {0: "drawing"}),
    ("Varicap", 70, {0: "drawing"}),
    ("Flash", 71, {0: "drawing"}),
    ("EmWind3", 90, {0: "drawing"}),
    ("EmWiHV3", 91, {0: "drawing"}),
    ("RedBuLay", 92, {0: "drawing"}),
    ("ColOpen", 101, {0: "drawing"}),
    ("EXTBlock", 111, {0: "drawing"}),
    ("NLDD", 112, {0: "drawing"}),
    ("PLDD", 113, {0: "drawing"}),
    ("NExt", 114, {0: "drawing"}),
    ("PExt", 115, {0: "drawing"}),
    ("NExtHV", 116, {0: "drawing"}),
    ("PExtHV", 117, {0: "drawing"}),
    ("INLDPWL", 127, {0: "drawing"}),
    ("nBuLayCut", 131, {0: "drawing"}),
    ("ColWind", 139, {0: "drawing"}),
    ("FGEtch", 153, {0: "drawing"}),
    ("CtrGat", 154, {0: "drawing"}),
    ("FGImp", 155, {0: "drawing"}),
    ("EmWiHV", 156, {0: "drawing"}),
    ("isoNWell", 257, {0: "drawing"}),
]

MARKERS = [
    ("DigiBnd", 16, {0: "drawing"}),
    ("RES", 24, {0: "drawing"}),
    ("SRAM", 25, {0: "drawing"}),
    ("TRANS", 26, {0: "drawing"}),
    ("Substrate", 40, {0: "drawing"}),
    ("DigiSub", 60, {0: "drawing"}),
    ("SMOS", 93, {0: "drawing"}),
    ("Recog", 99, {0: "drawing", 30: "esd", 31: "diode", 38: "pdiode"}),
    ("PolyRes", 128, {0: "drawing", 2: "pin"}),
]

# Every standard cell of the kit draws these, so a layout without them is
# not a placed design, whatever the other file holds.
DRAWN = {(1, 0), (5, 0), (6, 0), (14, 0), (31, 0)}


class NotCompared(Exception):
    pass


def base_layers(layouts):
    """(name, layer, datatype) of every listed layer, and of any other datatype on a process layer."""
    layers = {}
    for name, number, purposes in PROCESS + MARKERS:
        for datatype, purpose in purposes.items():
            layers[(number, datatype)] = f"{name}.{purpose}"
    process = {number: name for name, number, _ in PROCESS}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise NotCompared(f"layer '{info.name}' has no GDS number")
            if info.layer in process and (info.layer, info.datatype) not in layers:
                layers[(info.layer, info.datatype)] = f"{process[info.layer]}.{info.datatype}"
    return [(name, number, datatype) for (number, datatype), name in sorted(layers.items())]


def read(path, top_name):
    if not os.path.isfile(path):
        raise NotCompared(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise NotCompared(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise NotCompared(f"{path} has {len(tops)} top cells, name one with --top")
        top_name = tops[0].name
    top = layout.cell(top_name)
    if top is None:
        raise NotCompared(f"{path} has no cell {top_name}")

    # A reference to a cell that the file never defines reads as an empty
    # cell, so both files could agree while both lack the cell's devices.
    for index in top.called_cells():
        if layout.cell(index).is_ghost_cell():
            raise NotCompared(f"{path}: cell {layout.cell(index).name} is used but has no layout")
    return layout, top


def placements(layout, top):
    """How often each cell under the top is placed, counting every member of an array."""
    count = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if times:
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                count[child] = count.get(child, 0) + times * instance.cell_inst.size()
    return count


def shapes(layout, index, times):
    if index is None:
        return 0
    return sum(sum(1 for _ in layout.cell(cell).shapes(index).each(db.Shapes.SRegions)) * placed
               for cell, placed in times.items())


def region(layout, top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def where(xor, dbu):
    boxes = []
    for polygon in xor.each():
        box = polygon.bbox()
        boxes.append(f"({box.left * dbu:.3f} {box.bottom * dbu:.3f})")
        if len(boxes) == SHOWN:
            break
    return " ".join(boxes)


def compare(args):
    before, before_top = read(args.before, args.top)
    after, after_top = read(args.after, before_top.name)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise NotCompared(f"database units differ, {before.dbu:g} and {after.dbu:g} um")
    dbu = before.dbu

    store = db.DeepShapeStore()
    store.threads = THREADS
    before_times = placements(before, before_top)
    after_times = placements(after, after_top)
    rows, faults, notes = [], [], []
    for name, number, datatype in base_layers([before, after]):
        try:
            first = before.find_layer(number, datatype)
            second = after.find_layer(number, datatype)
            counts = (shapes(before, first, before_times), shapes(after, second, after_times))
            xor = region(before, before_top, first, store) ^ region(after, after_top, second, store)
            area = xor.area() * dbu * dbu
            pieces = xor.count()
        except RuntimeError as error:
            raise NotCompared(f"{name} ({number}/{datatype}) unreadable: {str(error).splitlines()[0]}")
        if counts == (0, 0) and (number, datatype) in DRAWN:
            raise NotCompared(f"{name} ({number}/{datatype}) is empty in both files, "
                              f"though every standard cell draws it")
        rows.append((name, number, datatype, counts, area))
        if pieces:
            faults.append(name)
            notes.append(f"base: FAIL {name} ({number}/{datatype}) differs, XOR {area:.4f} um2 in {pieces} "
                         f"polygons, first at {where(xor, dbu)} um")
        elif counts[0] != counts[1]:
            notes.append(f"base: note {name} ({number}/{datatype}) has {counts[0]} and {counts[1]} shapes "
                         f"but an empty XOR")
    return before_top.name, rows, faults, notes


def summary(args, top, rows, faults, notes, every):
    lines = [f"base: BEFORE {args.before}", f"base: AFTER {args.after}",
             f"base: top cell {top}, {THREADS} threads, {len(rows)} base layers",
             f"{'layer':<18} {'GDS':>7} {'BEFORE':>10} {'AFTER':>10} {'XOR um2':>12}"]
    drawn = [row for row in rows if row[3] != (0, 0)]
    for name, number, datatype, counts, area in rows if every else drawn:
        lines.append(f"{name:<18} {f'{number}/{datatype}':>7} {counts[0]:>10} {counts[1]:>10} {area:>12.4f}")
    if not every:
        lines.append(f"base: the other {len(rows) - len(drawn)} base layers are empty in both files")
    lines += notes
    if faults:
        lines.append(f"base layers differ: {', '.join(faults)} ({len(faults)} of {len(drawn)} layers)")
    else:
        lines.append(f"base layers equal: {len(drawn)} layers, {sum(row[3][0] for row in drawn)} shapes")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top")
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        top, rows, faults, notes = compare(args)
        shown = summary(args, top, rows, faults, notes, False)
        kept = summary(args, top, rows, faults, notes, True)
        status = 1 if faults else 0
    except NotCompared as error:
        shown = kept = [f"base layers not compared: {error}"]
        status = 2

    print("\n".join(shown))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(kept) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
