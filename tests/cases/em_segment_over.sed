# The rail from the stack to the first cell carries 0.45 mA at typ, 0.51 mA at
# the fast corner, over the 0.44 mA of a 0.44 um Metal1 wire.
# file: ir/VDD.current.csv
# expect: Over their limit: 1$
# expect: VDD Metal1 \(10\.000, 3\.780\) to \(16\.000, 3\.780\): 0\.5114 mA at fast against 0\.440 mA
# expect: em: em_grid FAIL
s/^Metal1,10.0000,3.7800,Metal1,16.0000,3.7800,2.000e-04$/Metal1,10.0000,3.7800,Metal1,16.0000,3.7800,4.500e-04/
