# Spare group spread0 and its ties are moved into the SRAM column, to
# x = 300 um, in whatever channel or row their height lands them.
# expect: FAIL spare in the SRAM column: spare_spread0_
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
names = re.findall(r"^    - (spare_spread0_\S+) ", layout.head, re.M)
if not names:
    sys.exit("no spare group spread0")
for name in names:
    x = int(re.search(r"^    - " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) ", layout.head, re.M).group(1))
    layout.move_component(name, 300000 - x, 0)
layout.write()
