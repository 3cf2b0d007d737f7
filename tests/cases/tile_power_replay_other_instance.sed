# tile: 4
# u_tile4's trace names u_tile1 as its instance.
# expect: is the trace of u_tile1
# expect: BENCH FAIL
s/^# instance u_tile4 /# instance u_tile1 /
