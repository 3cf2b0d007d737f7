# The top cell is renamed, so the AFTER file does not hold the cell to compare.
# expect: ^base layers not compared: .* has no cell dof_tile$
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.top_cell().name = "dof_tile_eco"
layout.write(sys.argv[2])
