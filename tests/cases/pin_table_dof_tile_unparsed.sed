# A pin's place is written with a unit, which is no DEF.
# expect: FAIL pin \S+: [0-9]+um is no DEF coordinate
0,/^ *+ \(PLACED\|FIXED\) ( \([0-9]*\) \([0-9]*\) ) N/s//        + \1 ( \2um \3 ) N/
