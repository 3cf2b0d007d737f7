# An inverter is added over the lowest four-site fill cell, as a spare cell dropped into a gap.
# expect: ^base: FAIL Activ\.drawing \(1/0\) differs
# expect: ^base: FAIL GatPoly\.drawing \(5/0\) differs
# expect: ^base layers differ: .*GatPoly\.drawing
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
fill = layout.cell("sg13g2_fill_4").cell_index()
gaps = [inst for inst in top.each_inst() if inst.cell_index == fill]
gap = min(gaps, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
print(f"added sg13g2_inv_1 at {gap.trans}")
top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), gap.trans))
layout.write(sys.argv[2])
