# The 4 x 4 array from Metal4 up to Metal5 carries 6 mA at typ, 6.82 mA at the
# fast corner, over the 6.4 mA of its 16 cuts. The limit in the expected line
# shows that the one segment of the array counts all 16 cuts.
# file: ir/VDD.current.csv
# expect: Over their limit: 1$
# expect: VDD via4_5_2200_2200_4_4_480_480 \(10\.000, 20\.000\): 6\.8182 mA at fast against 6\.400 mA
# expect: em: em_grid FAIL
s/^Metal4,10.0000,20.0000,Metal5,10.0000,20.0000,2.000e-04$/Metal4,10.0000,20.0000,Metal5,10.0000,20.0000,6.000e-03/
