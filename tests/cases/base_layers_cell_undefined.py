# The inverter's layout is left out while the tile still places it, and both inputs are that copy.
# before: edited
# expect: ^base layers not compared: .*: cell sg13g2_inv_1 is used but has no layout$
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
inverter = layout.cell("sg13g2_inv_1")
inverter.clear()
inverter.ghost_cell = True
layout.write(sys.argv[2])
