# s_axis_tvalid moves from the west edge to the south edge.
# expect: pin s_axis_tvalid: on south edge, expected west
/^    - s_axis_tvalid + NET s_axis_tvalid /,/;$/ s/+ \(PLACED\|FIXED\) ( [0-9]* [0-9]* ) N ;/+ \1 ( 500000 100 ) N ;/
