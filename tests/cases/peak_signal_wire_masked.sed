# A wire of the first net takes a mask number, which the DEF reader does not know.
# edit: DEF
# expect: unparsed 'MASK 1
0,/NEW Metal3 ( /s//NEW Metal3 MASK 1 ( /
