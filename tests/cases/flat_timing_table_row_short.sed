# a row cut short
# expect: unparsed line
s/^\(func  fast   u_tile1 .*\)  held$/\1/
