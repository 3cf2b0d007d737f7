# A logic cell that the netlist lacks is not taken as a decap.
# expect: row FILLER_0_1571 is not in the layout
s/^\(FILLER_0_1571\t\)sg13g2_decap_[48]/\1sg13g2_buf_1/
