# file: dof_tile.lef
# part: layout
# expect: pin tap_blur of the DEF is missing from the LEF
# expect: pin tap_blurred is not in the DEF
s/^\(  PIN\|  END\) tap_blur$/\1 tap_blurred/
