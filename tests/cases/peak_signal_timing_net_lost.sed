# The timing table lacks the clock input's net.
# edit: TIMING
# expect: clk is not in
/^clk	/d
