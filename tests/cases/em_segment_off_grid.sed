# A rail segment 1.5 um off its rail, where no Metal1 of VDD lies.
# file: ir/VDD.current.csv
# expect: VDD Metal1 \(16\.000, 5\.280\) to \(26\.000, 5\.280\): no Metal1 shape of VDD holds the segment
# expect: em: em_grid FAIL
s/^Metal1,16.0000,3.7800,Metal1,26.0000,3.7800,/Metal1,16.0000,5.2800,Metal1,26.0000,5.2800,/
