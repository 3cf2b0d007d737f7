# A strap's width is written with a unit, which is no DEF.
# expect: FAIL unparsed DEF, net VDD: special wire on TopMetal2 without a width
0,/NEW TopMetal2 10000 /s//NEW TopMetal2 10um /
