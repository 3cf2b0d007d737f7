# A Metal4 segment moves in x and y at once.
# edit: DEF
# expect: has a diagonal wire on Metal4
0,/NEW Metal4 ( \([0-9]*\) \([0-9]*\) ) ( \* \([0-9]*\) )/s//NEW Metal4 ( \1 \2 ) ( 1 \3 )/
