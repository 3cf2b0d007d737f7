# A logic cell that the netlist lacks is not taken as a decap: the first
# decap row becomes a buffer under a name that no layout holds.
# expect: row FILLER_0_case is not in the layout
0,/^FILLER_[0-9_]*\tsg13g2_decap_[48]\t/s//FILLER_0_case\tsg13g2_buf_1\t/
