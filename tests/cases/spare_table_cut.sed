# A row cut short.
# expect: line not understood: spread7
/^spread7 /s/ [0-9.]*$//
