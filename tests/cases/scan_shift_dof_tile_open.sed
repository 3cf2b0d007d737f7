# A flop of the center term loses its scan input, so one chain in each of
# the six tiles carries X from there on.
# expect: X at cycle [0-9]+, expected known
# expect: SCAN SHIFT FAIL: 6 of 20 chains
/\\center_e5\[13\]\$_DFF/,/;/s/\.SCD([^)]*)/.SCD()/
