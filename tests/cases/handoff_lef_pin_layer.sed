# file: dof_tile.lef
# part: layout
# expect: pin center_data\[0\] has other shapes in the LEF than in the DEF
/^  PIN center_data\[0\]$/,/^  END center_data\[0\]$/s/^      LAYER Metal2 ;/      LAYER Metal3 ;/
