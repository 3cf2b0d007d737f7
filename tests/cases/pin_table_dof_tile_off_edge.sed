# A signal pin is moved 100 um into the block, where no edge reaches it.
# expect: FAIL pin \S+ at \(.*\) um lies on no edge of the die
0,/^ *+ \(PLACED\|FIXED\) ( \([0-9]*\) 360 ) N/s//        + \1 ( \2 100360 ) N/
