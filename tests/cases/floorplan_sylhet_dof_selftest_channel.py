# The fail flag of SRAM 0's self-test channel is moved 320 um north, from
# channel 0 into channel 1.
# expect: cell of u_line_store.u_channel0 outside the pin channel
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
names = re.findall(r"^    - (u_line_store\.u_channel0\.fail_flag\S*) ", layout.head, re.M)
if not names:
    sys.exit("no fail flag of u_line_store.u_channel0")
for name in names:
    layout.move_component(name, 0, 320000)
layout.write()
