# tap_valid moves to the west edge.
# expect: pin tap_valid: on west edge, expected south
/^    - tap_valid + NET tap_valid /,/;$/ s/+ \(PLACED\|FIXED\) ( [0-9]* [0-9]* ) N ;/+ \1 ( 100 400000 ) N ;/
