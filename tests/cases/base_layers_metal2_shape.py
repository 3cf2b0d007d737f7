# A Metal2 wire is added in the top cell, which a metal-only fix may do.
# verdict: equal
# expect: ^Activ\.drawing +1/0 +([0-9]+) +\1 +0\.0000$
# expect: ^base layers equal: [0-9]+ layers, [0-9]+ shapes$
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
wire = db.Box(box.center().x, box.center().y, box.center().x + 200, box.center().y + 20000)
top.shapes(layout.layer(10, 0)).insert(wire)
print(f"added Metal2 {wire}")
layout.write(sys.argv[2])
