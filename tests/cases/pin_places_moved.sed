# s_axis_tvalid one track north
/^    - s_axis_tvalid /,/;$/s/+ PLACED ( 360 884100 ) N ;/+ PLACED ( 360 884520 ) N ;/
