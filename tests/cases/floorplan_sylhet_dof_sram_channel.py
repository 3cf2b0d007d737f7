# u_sram2 moves 50 um north, into the 80 um pin channel that it shares with u_sram3.
# expect: u_line_store\.u_sram2\.u_macro: pin channel [0-9.]+ um to u_line_store\.u_sram3\.u_macro, less than 80
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from floorplan_edit import PlacedDef

layout = PlacedDef.stdin()
layout.move_component("u_line_store.u_sram2.u_macro", 0, 50000)
layout.write()
