# The timing table finds no driver on the clock input's net.
# edit: TIMING
# expect: clk has no driver
s/^clk	clk	/clk	-	/
