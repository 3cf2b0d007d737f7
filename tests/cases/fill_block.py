# Small block for the fill cases: python3 fill_block.py OUT.gds [WIDTH]
# A cell as wide as the die holds Activ and GatPoly over 40.5% and 22.5% of
# it, so that the device layers need no fill. The die is WIDTH um wide
# (200 unless given) and at most 800 um high, and Metal2 wires 0.2 um wide
# stand 20 um apart over its first 800 um.
import sys

import klayout.db as db

width = float(sys.argv[2]) if len(sys.argv) > 2 else 200.0
height = min(width, 800.0)
layout = db.Layout()
layout.dbu = 0.001
core = layout.create_cell("fill_core")
top = layout.create_cell("fill_block")


def box(x1, y1, x2, y2):
    return db.Box(*(int(round(value / layout.dbu)) for value in (x1, y1, x2, y2)))


core.shapes(layout.layer(189, 0)).insert(box(0, 0, width, height))
core.shapes(layout.layer(1, 0)).insert(box(0.05 * width, 0.05 * height, 0.95 * width, 0.5 * height))
core.shapes(layout.layer(5, 0)).insert(box(0.05 * width, 0.55 * height, 0.95 * width, 0.8 * height))
top.insert(db.CellInstArray(core.cell_index(), db.Trans()))
reach = min(width, 800.0)
for row in range(1, int(height // 20)):
    top.shapes(layout.layer(10, 0)).insert(box(10, 20 * row - 0.1, reach - 10, 20 * row + 0.1))

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(sys.argv[1], save)
