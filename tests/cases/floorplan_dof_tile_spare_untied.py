# One spare NAND loses its tie on input A, and one spare buffer drives a net.
# expect: spare pin: spare_e5_control0_nand2_1_0/A not tied
# expect: spare pin: spare_e5_control0_buf_2_0/X drives
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
layout.remove("( spare_e5_control0_nand2_1_0 A )")
layout.add(layout.net_of("( spare_e5_control0_tie_0 L_LO )"), "( spare_e5_control0_buf_2_0 X )")
layout.write()
