# run: 6.734ns/u_tile3
# The power of u_tile3's run was taken on u_tile2's replay.
# expect: power comes from another run than tile=3,period_ns=6.734
s/on the run tile=3,period_ns=6.734,/on the run tile=2,period_ns=6.734,/
