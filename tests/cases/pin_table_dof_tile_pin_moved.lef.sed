# The abstract has the first pin's shape 5 um off the edge, away from the DEF's.
# expect: FAIL pin \S+: LEF shapes differ from the DEF's
0,/RECT  *\([0-9.]*\) 0 /s//RECT  \1 5 /
