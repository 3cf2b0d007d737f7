# The PINS line declares a thousand pins more than the section holds.
# expect: FAIL PINS declares [0-9]+ pins and holds [0-9]+
s/^PINS \([0-9]*\) ;/PINS 1\1 ;/
