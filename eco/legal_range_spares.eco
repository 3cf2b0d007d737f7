# Output limited to the legal video range, 4..1019 on each channel.
# Written by scripts/eco_legal_range.py from the base netlist; do not edit.

# valid of the E17 beat, inverted once for every channel
eco_take spare_reduce_divide1_inv_4_0
eco_net eco_lr_valid_n
eco_connect spare_reduce_divide1_inv_4_0/A u_output.valid_e\[16\]
eco_connect spare_reduce_divide1_inv_4_0/Y eco_lr_valid_n

# red, m_axis_tdata[9:0]: bits that travel far pass a buffer first
eco_take spare_spread3_buf_2_0
eco_net eco_lr_red_x2
eco_connect spare_spread3_buf_2_0/A _17309_
eco_connect spare_spread3_buf_2_0/X eco_lr_red_x2
# red: low pairs, all ones and all zeros of four bits, zeros only with valid
eco_take spare_spread3_nand2_1_0
eco_net eco_lr_red_low0_nand
eco_connect spare_spread3_nand2_1_0/A _02703_
eco_connect spare_spread3_nand2_1_0/B eco_lr_red_x2
eco_connect spare_spread3_nand2_1_0/Y eco_lr_red_low0_nand
eco_take spare_reduce_divide2_nand2_1_0
eco_net eco_lr_red_low1_nand
eco_connect spare_reduce_divide2_nand2_1_0/A _02708_
eco_connect spare_reduce_divide2_nand2_1_0/B _02699_
eco_connect spare_reduce_divide2_nand2_1_0/Y eco_lr_red_low1_nand
eco_take spare_spread3_a21o_1_0
eco_net eco_lr_red_low_not_ones
eco_connect spare_spread3_a21o_1_0/A1 eco_lr_red_low0_nand
eco_connect spare_spread3_a21o_1_0/A2 eco_lr_red_low0_nand
eco_connect spare_spread3_a21o_1_0/B1 eco_lr_red_low1_nand
eco_connect spare_spread3_a21o_1_0/X eco_lr_red_low_not_ones
eco_take spare_spread3_nor2_1_0
eco_net eco_lr_red_low0_zero
eco_connect spare_spread3_nor2_1_0/A _02703_
eco_connect spare_spread3_nor2_1_0/B eco_lr_red_x2
eco_connect spare_spread3_nor2_1_0/Y eco_lr_red_low0_zero
eco_take spare_reduce_divide2_a21o_1_0
eco_net eco_lr_red_low1_any
eco_connect spare_reduce_divide2_a21o_1_0/A1 _02708_
eco_connect spare_reduce_divide2_a21o_1_0/A2 _02708_
eco_connect spare_reduce_divide2_a21o_1_0/B1 _02699_
eco_connect spare_reduce_divide2_a21o_1_0/X eco_lr_red_low1_any
eco_take spare_reduce_divide2_nor2_1_0
eco_net eco_lr_red_low1_zero_valid
eco_connect spare_reduce_divide2_nor2_1_0/A eco_lr_red_low1_any
eco_connect spare_reduce_divide2_nor2_1_0/B eco_lr_valid_n
eco_connect spare_reduce_divide2_nor2_1_0/Y eco_lr_red_low1_zero_valid
eco_take spare_spread3_nand2_1_1
eco_net eco_lr_red_low_not_zero
eco_connect spare_spread3_nand2_1_1/A eco_lr_red_low0_zero
eco_connect spare_spread3_nand2_1_1/B eco_lr_red_low1_zero_valid
eco_connect spare_spread3_nand2_1_1/Y eco_lr_red_low_not_zero
eco_take spare_spread3_inv_1_0
eco_net eco_lr_red_low_zero_valid
eco_connect spare_spread3_inv_1_0/A eco_lr_red_low_not_zero
eco_connect spare_spread3_inv_1_0/Y eco_lr_red_low_zero_valid
# red: the pair joins the low bits
eco_take spare_spread3_nand2_1_2
eco_net eco_lr_red_pair_nand
eco_connect spare_spread3_nand2_1_2/A _02822_
eco_connect spare_spread3_nand2_1_2/B _02818_
eco_connect spare_spread3_nand2_1_2/Y eco_lr_red_pair_nand
eco_take spare_spread3_nor2_1_1
eco_net eco_lr_red_pair_zero
eco_connect spare_spread3_nor2_1_1/A _02822_
eco_connect spare_spread3_nor2_1_1/B _02818_
eco_connect spare_spread3_nor2_1_1/Y eco_lr_red_pair_zero
eco_take spare_prepass1_nand2_1_0
eco_net eco_lr_red_not_zeros7
eco_connect spare_prepass1_nand2_1_0/A eco_lr_red_pair_zero
eco_connect spare_prepass1_nand2_1_0/B eco_lr_red_low_zero_valid
eco_connect spare_prepass1_nand2_1_0/Y eco_lr_red_not_zeros7
eco_take spare_spread3_a21oi_1_0
eco_net eco_lr_red_ones7
eco_connect spare_spread3_a21oi_1_0/A1 eco_lr_red_pair_nand
eco_connect spare_spread3_a21oi_1_0/A2 eco_lr_red_pair_nand
eco_connect spare_spread3_a21oi_1_0/B1 eco_lr_red_low_not_ones
eco_connect spare_spread3_a21oi_1_0/Y eco_lr_red_ones7
# red: second bit, then the top bit selects
eco_take spare_spread3_mux2_1_0
eco_net eco_lr_red_ones8
eco_connect spare_spread3_mux2_1_0/S _02828_
eco_connect spare_spread3_mux2_1_0/A0 _02828_
eco_connect spare_spread3_mux2_1_0/A1 eco_lr_red_ones7
eco_connect spare_spread3_mux2_1_0/X eco_lr_red_ones8
eco_take spare_prepass1_nor2_1_0
eco_net eco_lr_red_zeros8
eco_connect spare_prepass1_nor2_1_0/A _02828_
eco_connect spare_prepass1_nor2_1_0/B eco_lr_red_not_zeros7
eco_connect spare_prepass1_nor2_1_0/Y eco_lr_red_zeros8
eco_take spare_spread3_mux2_1_1
eco_net eco_lr_red_clamp
eco_connect spare_spread3_mux2_1_1/A0 eco_lr_red_zeros8
eco_connect spare_spread3_mux2_1_1/A1 eco_lr_red_ones8
eco_connect spare_spread3_mux2_1_1/S _02843_
eco_connect spare_spread3_mux2_1_1/X eco_lr_red_clamp
# red: bit 2 inverts, bits 1 and 0 take bit 2, when clamped
eco_take spare_spread3_xor2_1_0
eco_net eco_lr_red_bit2
eco_connect spare_spread3_xor2_1_0/A _17309_
eco_connect spare_spread3_xor2_1_0/B eco_lr_red_clamp
eco_connect spare_spread3_xor2_1_0/X eco_lr_red_bit2
eco_take spare_prepass1_mux2_1_0
eco_net eco_lr_red_bit1
eco_connect spare_prepass1_mux2_1_0/A0 _02692_
eco_connect spare_prepass1_mux2_1_0/A1 _17309_
eco_connect spare_prepass1_mux2_1_0/S eco_lr_red_clamp
eco_connect spare_prepass1_mux2_1_0/X eco_lr_red_bit1
eco_take spare_reduce_divide2_mux2_1_0
eco_net eco_lr_red_bit0
eco_connect spare_reduce_divide2_mux2_1_0/A0 net11275
eco_connect spare_reduce_divide2_mux2_1_0/A1 eco_lr_red_x2
eco_connect spare_reduce_divide2_mux2_1_0/S eco_lr_red_clamp
eco_connect spare_reduce_divide2_mux2_1_0/X eco_lr_red_bit0
eco_connect u_output.m_axis_tdata\[2\]\$_DFF_PP0_/D eco_lr_red_bit2
eco_connect u_output.m_axis_tdata\[1\]\$_DFF_PP0_/D eco_lr_red_bit1
eco_connect u_output.m_axis_tdata\[0\]\$_DFF_PP0_/D eco_lr_red_bit0

# green, m_axis_tdata[19:10]: bits that travel far pass a buffer first
eco_take spare_output1_buf_4_0
eco_net eco_lr_green_x9
eco_connect spare_output1_buf_4_0/A _02907_
eco_connect spare_output1_buf_4_0/X eco_lr_green_x9
eco_take spare_prepass1_buf_4_0
eco_net eco_lr_green_x7
eco_connect spare_prepass1_buf_4_0/A _02893_
eco_connect spare_prepass1_buf_4_0/X eco_lr_green_x7
eco_take spare_spread3_buf_4_0
eco_net eco_lr_green_x8
eco_connect spare_spread3_buf_4_0/A _02904_
eco_connect spare_spread3_buf_4_0/X eco_lr_green_x8
eco_take spare_output1_buf_2_0
eco_net eco_lr_green_x5
eco_connect spare_output1_buf_2_0/A _02881_
eco_connect spare_output1_buf_2_0/X eco_lr_green_x5
eco_take spare_prepass1_buf_2_0
eco_net eco_lr_green_x6
eco_connect spare_prepass1_buf_2_0/A _02886_
eco_connect spare_prepass1_buf_2_0/X eco_lr_green_x6
# green: low pairs, all ones and all zeros of four bits, zeros only with valid
eco_take spare_spread2_nand2_1_0
eco_net eco_lr_green_low0_nand
eco_connect spare_spread2_nand2_1_0/A eco_lr_green_x6
eco_connect spare_spread2_nand2_1_0/B net11236
eco_connect spare_spread2_nand2_1_0/Y eco_lr_green_low0_nand
eco_take spare_spread2_nand2_1_1
eco_net eco_lr_green_low1_nand
eco_connect spare_spread2_nand2_1_1/A _02859_
eco_connect spare_spread2_nand2_1_1/B _02874_
eco_connect spare_spread2_nand2_1_1/Y eco_lr_green_low1_nand
eco_take spare_spread2_a21o_1_0
eco_net eco_lr_green_low_not_ones
eco_connect spare_spread2_a21o_1_0/A1 eco_lr_green_low0_nand
eco_connect spare_spread2_a21o_1_0/A2 eco_lr_green_low0_nand
eco_connect spare_spread2_a21o_1_0/B1 eco_lr_green_low1_nand
eco_connect spare_spread2_a21o_1_0/X eco_lr_green_low_not_ones
eco_take spare_spread2_nor2_1_0
eco_net eco_lr_green_low0_zero
eco_connect spare_spread2_nor2_1_0/A eco_lr_green_x6
eco_connect spare_spread2_nor2_1_0/B net11236
eco_connect spare_spread2_nor2_1_0/Y eco_lr_green_low0_zero
eco_take spare_spread2_nor2_1_1
eco_net eco_lr_green_low1_zero
eco_connect spare_spread2_nor2_1_1/A _02859_
eco_connect spare_spread2_nor2_1_1/B _02874_
eco_connect spare_spread2_nor2_1_1/Y eco_lr_green_low1_zero
eco_take spare_reduce_divide1_nand2_1_0
eco_net eco_lr_green_low_not_zero
eco_connect spare_reduce_divide1_nand2_1_0/A eco_lr_green_low0_zero
eco_connect spare_reduce_divide1_nand2_1_0/B eco_lr_green_low1_zero
eco_connect spare_reduce_divide1_nand2_1_0/Y eco_lr_green_low_not_zero
eco_take spare_reduce_divide1_nor2_1_0
eco_net eco_lr_green_low_zero_valid
eco_connect spare_reduce_divide1_nor2_1_0/A eco_lr_green_low_not_zero
eco_connect spare_reduce_divide1_nor2_1_0/B eco_lr_valid_n
eco_connect spare_reduce_divide1_nor2_1_0/Y eco_lr_green_low_zero_valid
# green: the pair joins the low bits
eco_take spare_reduce_divide1_nand2_1_1
eco_net eco_lr_green_pair_nand
eco_connect spare_reduce_divide1_nand2_1_1/A eco_lr_green_x8
eco_connect spare_reduce_divide1_nand2_1_1/B eco_lr_green_x5
eco_connect spare_reduce_divide1_nand2_1_1/Y eco_lr_green_pair_nand
eco_take spare_reduce_divide1_nor2_1_1
eco_net eco_lr_green_pair_zero
eco_connect spare_reduce_divide1_nor2_1_1/A eco_lr_green_x8
eco_connect spare_reduce_divide1_nor2_1_1/B eco_lr_green_x5
eco_connect spare_reduce_divide1_nor2_1_1/Y eco_lr_green_pair_zero
eco_take spare_reduce_divide1_nand2_1_2
eco_net eco_lr_green_not_zeros7
eco_connect spare_reduce_divide1_nand2_1_2/A eco_lr_green_pair_zero
eco_connect spare_reduce_divide1_nand2_1_2/B eco_lr_green_low_zero_valid
eco_connect spare_reduce_divide1_nand2_1_2/Y eco_lr_green_not_zeros7
eco_take spare_reduce_divide1_a21o_1_0
eco_net eco_lr_green_not_ones7
eco_connect spare_reduce_divide1_a21o_1_0/A1 eco_lr_green_pair_nand
eco_connect spare_reduce_divide1_a21o_1_0/A2 eco_lr_green_pair_nand
eco_connect spare_reduce_divide1_a21o_1_0/B1 eco_lr_green_low_not_ones
eco_connect spare_reduce_divide1_a21o_1_0/X eco_lr_green_not_ones7
# green: clamp when top equals second and the other six match top
eco_take spare_reduce_divide1_xor2_1_0
eco_net eco_lr_green_differ
eco_connect spare_reduce_divide1_xor2_1_0/A eco_lr_green_x9
eco_connect spare_reduce_divide1_xor2_1_0/B eco_lr_green_x7
eco_connect spare_reduce_divide1_xor2_1_0/X eco_lr_green_differ
eco_take spare_reduce_divide1_mux2_1_0
eco_net eco_lr_green_not_equal7
eco_connect spare_reduce_divide1_mux2_1_0/A0 eco_lr_green_not_zeros7
eco_connect spare_reduce_divide1_mux2_1_0/A1 eco_lr_green_not_ones7
eco_connect spare_reduce_divide1_mux2_1_0/S eco_lr_green_x9
eco_connect spare_reduce_divide1_mux2_1_0/X eco_lr_green_not_equal7
eco_take spare_reduce_divide1_a21oi_1_0
eco_net eco_lr_green_clamp
eco_connect spare_reduce_divide1_a21oi_1_0/A1 eco_lr_green_differ
eco_connect spare_reduce_divide1_a21oi_1_0/A2 eco_lr_green_differ
eco_connect spare_reduce_divide1_a21oi_1_0/B1 eco_lr_green_not_equal7
eco_connect spare_reduce_divide1_a21oi_1_0/Y eco_lr_green_clamp
# green: bit 2 inverts, bits 1 and 0 take bit 2, when clamped
eco_take spare_reduce_divide2_xor2_1_0
eco_net eco_lr_green_bit2
eco_connect spare_reduce_divide2_xor2_1_0/A net11236
eco_connect spare_reduce_divide2_xor2_1_0/B eco_lr_green_clamp
eco_connect spare_reduce_divide2_xor2_1_0/X eco_lr_green_bit2
eco_take spare_reduce_divide1_mux2_1_1
eco_net eco_lr_green_bit1
eco_connect spare_reduce_divide1_mux2_1_1/A0 net10956
eco_connect spare_reduce_divide1_mux2_1_1/A1 net11236
eco_connect spare_reduce_divide1_mux2_1_1/S eco_lr_green_clamp
eco_connect spare_reduce_divide1_mux2_1_1/X eco_lr_green_bit1
eco_take spare_reduce_divide2_mux2_1_1
eco_net eco_lr_green_bit0
eco_connect spare_reduce_divide2_mux2_1_1/A0 net11190
eco_connect spare_reduce_divide2_mux2_1_1/A1 net11236
eco_connect spare_reduce_divide2_mux2_1_1/S eco_lr_green_clamp
eco_connect spare_reduce_divide2_mux2_1_1/X eco_lr_green_bit0
eco_connect u_output.m_axis_tdata\[12\]\$_DFF_PP0_/D eco_lr_green_bit2
eco_connect u_output.m_axis_tdata\[11\]\$_DFF_PP0_/D eco_lr_green_bit1
eco_connect u_output.m_axis_tdata\[10\]\$_DFF_PP0_/D eco_lr_green_bit0

# blue, m_axis_tdata[29:20]: bits that travel far pass a buffer first
# blue: low pairs, all ones and all zeros of four bits, zeros only with valid
eco_take spare_prepass1_nand2_1_1
eco_net eco_lr_blue_low0_nand
eco_connect spare_prepass1_nand2_1_1/A _03371_
eco_connect spare_prepass1_nand2_1_1/B _02998_
eco_connect spare_prepass1_nand2_1_1/Y eco_lr_blue_low0_nand
eco_take spare_prepass1_nand2_1_2
eco_net eco_lr_blue_low1_nand
eco_connect spare_prepass1_nand2_1_2/A _02923_
eco_connect spare_prepass1_nand2_1_2/B _02920_
eco_connect spare_prepass1_nand2_1_2/Y eco_lr_blue_low1_nand
eco_take spare_prepass1_a21o_1_0
eco_net eco_lr_blue_low_not_ones
eco_connect spare_prepass1_a21o_1_0/A1 eco_lr_blue_low0_nand
eco_connect spare_prepass1_a21o_1_0/A2 eco_lr_blue_low0_nand
eco_connect spare_prepass1_a21o_1_0/B1 eco_lr_blue_low1_nand
eco_connect spare_prepass1_a21o_1_0/X eco_lr_blue_low_not_ones
eco_take spare_prepass1_nor2_1_1
eco_net eco_lr_blue_low0_zero
eco_connect spare_prepass1_nor2_1_1/A _03371_
eco_connect spare_prepass1_nor2_1_1/B _02998_
eco_connect spare_prepass1_nor2_1_1/Y eco_lr_blue_low0_zero
eco_take spare_prepass1_a21oi_1_0
eco_net eco_lr_blue_low1_zero
eco_connect spare_prepass1_a21oi_1_0/A1 _02923_
eco_connect spare_prepass1_a21oi_1_0/A2 _02923_
eco_connect spare_prepass1_a21oi_1_0/B1 _02920_
eco_connect spare_prepass1_a21oi_1_0/Y eco_lr_blue_low1_zero
eco_take spare_output1_nand2_1_0
eco_net eco_lr_blue_low_not_zero
eco_connect spare_output1_nand2_1_0/A eco_lr_blue_low0_zero
eco_connect spare_output1_nand2_1_0/B eco_lr_blue_low1_zero
eco_connect spare_output1_nand2_1_0/Y eco_lr_blue_low_not_zero
eco_take spare_output1_nor2_1_0
eco_net eco_lr_blue_low_zero_valid
eco_connect spare_output1_nor2_1_0/A eco_lr_blue_low_not_zero
eco_connect spare_output1_nor2_1_0/B eco_lr_valid_n
eco_connect spare_output1_nor2_1_0/Y eco_lr_blue_low_zero_valid
# blue: the pair joins the low bits
eco_take spare_output1_nand2_1_1
eco_net eco_lr_blue_pair_nand
eco_connect spare_output1_nand2_1_1/A _03035_
eco_connect spare_output1_nand2_1_1/B _03030_
eco_connect spare_output1_nand2_1_1/Y eco_lr_blue_pair_nand
eco_take spare_output1_nor2_1_1
eco_net eco_lr_blue_pair_zero
eco_connect spare_output1_nor2_1_1/A _03035_
eco_connect spare_output1_nor2_1_1/B _03030_
eco_connect spare_output1_nor2_1_1/Y eco_lr_blue_pair_zero
eco_take spare_output1_nand2_1_2
eco_net eco_lr_blue_not_zeros7
eco_connect spare_output1_nand2_1_2/A eco_lr_blue_pair_zero
eco_connect spare_output1_nand2_1_2/B eco_lr_blue_low_zero_valid
eco_connect spare_output1_nand2_1_2/Y eco_lr_blue_not_zeros7
eco_take spare_output1_a21o_1_0
eco_net eco_lr_blue_not_ones7
eco_connect spare_output1_a21o_1_0/A1 eco_lr_blue_pair_nand
eco_connect spare_output1_a21o_1_0/A2 eco_lr_blue_pair_nand
eco_connect spare_output1_a21o_1_0/B1 eco_lr_blue_low_not_ones
eco_connect spare_output1_a21o_1_0/X eco_lr_blue_not_ones7
# blue: clamp when top equals second and the other six match top
eco_take spare_output1_xor2_1_0
eco_net eco_lr_blue_differ
eco_connect spare_output1_xor2_1_0/A _03042_
eco_connect spare_output1_xor2_1_0/B _03038_
eco_connect spare_output1_xor2_1_0/X eco_lr_blue_differ
eco_take spare_output1_mux2_1_0
eco_net eco_lr_blue_not_equal7
eco_connect spare_output1_mux2_1_0/A0 eco_lr_blue_not_zeros7
eco_connect spare_output1_mux2_1_0/A1 eco_lr_blue_not_ones7
eco_connect spare_output1_mux2_1_0/S _03042_
eco_connect spare_output1_mux2_1_0/X eco_lr_blue_not_equal7
eco_take spare_output1_a21oi_1_0
eco_net eco_lr_blue_clamp
eco_connect spare_output1_a21oi_1_0/A1 eco_lr_blue_differ
eco_connect spare_output1_a21oi_1_0/A2 eco_lr_blue_differ
eco_connect spare_output1_a21oi_1_0/B1 eco_lr_blue_not_equal7
eco_connect spare_output1_a21oi_1_0/Y eco_lr_blue_clamp
# blue: bit 2 inverts, bits 1 and 0 take bit 2, when clamped
eco_take spare_prepass1_xor2_1_0
eco_net eco_lr_blue_bit2
eco_connect spare_prepass1_xor2_1_0/A _02920_
eco_connect spare_prepass1_xor2_1_0/B eco_lr_blue_clamp
eco_connect spare_prepass1_xor2_1_0/X eco_lr_blue_bit2
eco_take spare_output1_mux2_1_1
eco_net eco_lr_blue_bit1
eco_connect spare_output1_mux2_1_1/A0 _02914_
eco_connect spare_output1_mux2_1_1/A1 _02920_
eco_connect spare_output1_mux2_1_1/S eco_lr_blue_clamp
eco_connect spare_output1_mux2_1_1/X eco_lr_blue_bit1
eco_take spare_prepass1_mux2_1_1
eco_net eco_lr_blue_bit0
eco_connect spare_prepass1_mux2_1_1/A0 _02910_
eco_connect spare_prepass1_mux2_1_1/A1 _02920_
eco_connect spare_prepass1_mux2_1_1/S eco_lr_blue_clamp
eco_connect spare_prepass1_mux2_1_1/X eco_lr_blue_bit0
eco_connect u_output.m_axis_tdata\[22\]\$_DFF_PP0_/D eco_lr_blue_bit2
eco_connect u_output.m_axis_tdata\[21\]\$_DFF_PP0_/D eco_lr_blue_bit1
eco_connect u_output.m_axis_tdata\[20\]\$_DFF_PP0_/D eco_lr_blue_bit0

# spares taken: 59
