# The APB ready flop takes its scan input from a constant, which cuts the
# only pclk chain.
# expect: ^chain 19 .*FAIL
# expect: SCAN SHIFT FAIL: 1 of 20 chains
/\\u_apb\.ready\$_DFF/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
