# The first standard cell of the list is put 2 um west of u_tile0.
# expect: u_tile0: 1 cells inside its 2.88 um keep-out
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
tile = re.search(r"^    - u_tile0 \S+ \+ FIXED \( (\d+) (\d+) \)", layout.head, re.M)
cell = re.search(r"^    - (\S+) sg13g2_\S+ .*?\+ PLACED \( (\d+) (\d+) \)", layout.head, re.M)
x = int(tile.group(1)) - 2000
y = int(tile.group(2)) + 37800
layout.move_component(cell.group(1), x - int(cell.group(2)), y - int(cell.group(3)))
layout.write()
