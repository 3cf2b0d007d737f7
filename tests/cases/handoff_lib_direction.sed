# file: dof_tile_typ.lib
# part: liberty
# expect: port sum_data\[0\] is input here and output in the netlist
/pin("sum_data\[0\]")/,/direction/s/direction : output;/direction : input;/
