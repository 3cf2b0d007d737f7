# The lowest scan flop of the layout is moved east by one site (0.48 um).
# expect: ^base: FAIL Activ\.drawing \(1/0\) differs, XOR [0-9.]+ um2
# expect: ^base: FAIL GatPoly\.drawing \(5/0\) differs
# expect: ^base: FAIL Cont\.drawing \(6/0\) differs
# expect: ^base layers differ: .*Activ\.drawing
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
flop = layout.cell("sg13g2_sdfrbpq_1").cell_index()
flops = [inst for inst in top.each_inst() if inst.cell_index == flop]
moved = min(flops, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
print(f"moved sg13g2_sdfrbpq_1 at {moved.trans}")
moved.transform(db.Trans(db.Vector(round(0.48 / layout.dbu), 0)))
layout.write(sys.argv[2])
