# A wire lies on a layer that the current limits do not name.
# edit: DEF
# expect: has a wire on layer Metal9, which has no limit
0,/NEW Metal4 ( /s//NEW Metal9 ( /
