# The self-test controller's request synchronizer is moved 600 um east, into
# the window band between the tiles.
# expect: self-test controller cell outside the interface column
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
names = re.findall(r"^    - (u_mbist\.u_request_sync\.\S+) ", layout.head, re.M)
if not names:
    sys.exit("no cell of u_mbist.u_request_sync")
for name in names:
    layout.move_component(name, 600000, 0)
layout.write()
