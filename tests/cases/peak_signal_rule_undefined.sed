# A clock net names a non-default rule that the DEF does not define.
# edit: DEF
# expect: takes the undefined rule CTS_NDR_9
0,/+ NONDEFAULTRULE CTS_NDR_0$/s//+ NONDEFAULTRULE CTS_NDR_9/
