# tile: 3
# The last digit of u_tile3's recorded sums in cycle 6000, where they are known, is changed.
# expect: cycle 6000: sums
# expect: the top's tile gave
# expect: BENCH FAIL
6003s/[0-9a-f] \([0-3]\)$/@ \1/
6003s/0@/1/
6003s/[1-9a-f]@/0/
