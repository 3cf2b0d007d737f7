# tile: 2
# u_tile2's trace claims another clock period than the replay runs at.
# expect: was made at 9.999 ns
# expect: BENCH FAIL
s/^\(# instance u_tile2 period_ns \)[0-9.]*$/\19.999/
