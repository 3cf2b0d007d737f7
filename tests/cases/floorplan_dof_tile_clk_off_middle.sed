# The clock pin moves to x = 100 um, far from the middle of the south edge.
# expect: pin clk: [-+][0-9.]+ um from the middle of the edge, more than 5.0 um
/^    - clk + NET clk /,/;$/ s/+ \(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N ;/+ \1 ( 100000 \2 ) N ;/
