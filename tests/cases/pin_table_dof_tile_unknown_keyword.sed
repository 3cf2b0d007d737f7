# A pin carries an attribute that the script does not know.
# expect: FAIL pin \S+: \+ MYSTERY
0,/+ DIRECTION INPUT + USE SIGNAL/s//+ DIRECTION INPUT + MYSTERY 1 + USE SIGNAL/
