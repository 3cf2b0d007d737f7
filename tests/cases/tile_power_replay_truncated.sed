# tile: 5
# u_tile5's trace stops after cycle 8000, as a run cut short would leave it.
# expect: ends after 8000 cycles without its end line
# expect: BENCH FAIL
8004,$d
