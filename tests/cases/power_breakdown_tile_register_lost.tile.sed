# the row of one tap register of the tile lost
# expect: no row for instance taps_e5[17]$_DFF_P_
/^taps_e5\[17\]\$_DFF_P_	/d
