# Output limited to the legal video range, 4..1019 on each channel, by new cells.
# Written by scripts/eco_legal_range.py (cells) from the base netlist and DEF.

# valid of the E17 beat, inverted by its flop for the three channels
eco_add u_eco_lr_valid_inv sg13g2_inv_4 1576.8 945.0
eco_net eco_lr_valid_n
eco_connect u_eco_lr_valid_inv/A u_output.valid_e\[16\]
eco_connect u_eco_lr_valid_inv/Y eco_lr_valid_n

# blue, m_axis_tdata[29:20]
# blue: pairs of bits, all ones (NAND, NOR) and all zeros (NOR, NAND) of each half
eco_add u_eco_lr_blue_high_nand_a sg13g2_nand2_1 2606.4 951.62
eco_net eco_lr_blue_high_nand_a
eco_connect u_eco_lr_blue_high_nand_a/A _03042_
eco_connect u_eco_lr_blue_high_nand_a/B _03038_
eco_connect u_eco_lr_blue_high_nand_a/Y eco_lr_blue_high_nand_a
eco_add u_eco_lr_blue_high_nand_b sg13g2_nand2_1 2606.4 951.62
eco_net eco_lr_blue_high_nand_b
eco_connect u_eco_lr_blue_high_nand_b/A _03035_
eco_connect u_eco_lr_blue_high_nand_b/B _03030_
eco_connect u_eco_lr_blue_high_nand_b/Y eco_lr_blue_high_nand_b
eco_add u_eco_lr_blue_high_nor_a sg13g2_nor2_1 2606.4 951.62
eco_net eco_lr_blue_high_nor_a
eco_connect u_eco_lr_blue_high_nor_a/A _03042_
eco_connect u_eco_lr_blue_high_nor_a/B _03038_
eco_connect u_eco_lr_blue_high_nor_a/Y eco_lr_blue_high_nor_a
eco_add u_eco_lr_blue_high_nor_b sg13g2_nor2_1 2606.4 951.62
eco_net eco_lr_blue_high_nor_b
eco_connect u_eco_lr_blue_high_nor_b/A _03035_
eco_connect u_eco_lr_blue_high_nor_b/B _03030_
eco_connect u_eco_lr_blue_high_nor_b/Y eco_lr_blue_high_nor_b
eco_add u_eco_lr_blue_high_ones sg13g2_nor2_1 2606.4 951.62
eco_net eco_lr_blue_high_ones
eco_connect u_eco_lr_blue_high_ones/A eco_lr_blue_high_nand_a
eco_connect u_eco_lr_blue_high_ones/B eco_lr_blue_high_nand_b
eco_connect u_eco_lr_blue_high_ones/Y eco_lr_blue_high_ones
eco_add u_eco_lr_blue_high_any sg13g2_nand2_1 2606.4 951.62
eco_net eco_lr_blue_high_any
eco_connect u_eco_lr_blue_high_any/A eco_lr_blue_high_nor_a
eco_connect u_eco_lr_blue_high_any/B eco_lr_blue_high_nor_b
eco_connect u_eco_lr_blue_high_any/Y eco_lr_blue_high_any
eco_add u_eco_lr_blue_low_nand_a sg13g2_nand2_1 2545.2 955.39
eco_net eco_lr_blue_low_nand_a
eco_connect u_eco_lr_blue_low_nand_a/A _03371_
eco_connect u_eco_lr_blue_low_nand_a/B _02998_
eco_connect u_eco_lr_blue_low_nand_a/Y eco_lr_blue_low_nand_a
eco_add u_eco_lr_blue_low_nand_b sg13g2_nand2_1 2545.2 955.39
eco_net eco_lr_blue_low_nand_b
eco_connect u_eco_lr_blue_low_nand_b/A _02923_
eco_connect u_eco_lr_blue_low_nand_b/B _02920_
eco_connect u_eco_lr_blue_low_nand_b/Y eco_lr_blue_low_nand_b
eco_add u_eco_lr_blue_low_nor_a sg13g2_nor2_1 2545.2 955.39
eco_net eco_lr_blue_low_nor_a
eco_connect u_eco_lr_blue_low_nor_a/A _03371_
eco_connect u_eco_lr_blue_low_nor_a/B _02998_
eco_connect u_eco_lr_blue_low_nor_a/Y eco_lr_blue_low_nor_a
eco_add u_eco_lr_blue_low_nor_b sg13g2_nor2_1 2545.2 955.39
eco_net eco_lr_blue_low_nor_b
eco_connect u_eco_lr_blue_low_nor_b/A _02923_
eco_connect u_eco_lr_blue_low_nor_b/B _02920_
eco_connect u_eco_lr_blue_low_nor_b/Y eco_lr_blue_low_nor_b
eco_add u_eco_lr_blue_low_ones sg13g2_nor2_1 2545.2 955.39
eco_net eco_lr_blue_low_ones
eco_connect u_eco_lr_blue_low_ones/A eco_lr_blue_low_nand_a
eco_connect u_eco_lr_blue_low_ones/B eco_lr_blue_low_nand_b
eco_connect u_eco_lr_blue_low_ones/Y eco_lr_blue_low_ones
eco_add u_eco_lr_blue_low_any sg13g2_nand2_1 2545.2 955.39
eco_net eco_lr_blue_low_any
eco_connect u_eco_lr_blue_low_any/A eco_lr_blue_low_nor_a
eco_connect u_eco_lr_blue_low_any/B eco_lr_blue_low_nor_b
eco_connect u_eco_lr_blue_low_any/Y eco_lr_blue_low_any
# blue: clamp when all ones, or all zeros in a valid beat (active low)
eco_add u_eco_lr_blue_zeros_valid sg13g2_nor3_1 2606.4 951.62
eco_net eco_lr_blue_zeros_valid
eco_connect u_eco_lr_blue_zeros_valid/A eco_lr_blue_high_any
eco_connect u_eco_lr_blue_zeros_valid/B eco_lr_blue_low_any
eco_connect u_eco_lr_blue_zeros_valid/C eco_lr_valid_n
eco_connect u_eco_lr_blue_zeros_valid/Y eco_lr_blue_zeros_valid
eco_add u_eco_lr_blue_clamp sg13g2_a21oi_2 2606.4 951.62
eco_net eco_lr_blue_clamp_n
eco_connect u_eco_lr_blue_clamp/A1 eco_lr_blue_high_ones
eco_connect u_eco_lr_blue_clamp/A2 eco_lr_blue_low_ones
eco_connect u_eco_lr_blue_clamp/B1 eco_lr_blue_zeros_valid
eco_connect u_eco_lr_blue_clamp/Y eco_lr_blue_clamp_n
# blue: bit 2 inverts, bits 1 and 0 take bit 2, when clamped
eco_add u_eco_lr_blue_bit2 sg13g2_xnor2_1 2412.0 967.68
eco_net eco_lr_blue_bit2
eco_connect u_eco_lr_blue_bit2/A _02920_
eco_connect u_eco_lr_blue_bit2/B eco_lr_blue_clamp_n
eco_connect u_eco_lr_blue_bit2/Y eco_lr_blue_bit2
eco_add u_eco_lr_blue_bit1 sg13g2_mux2_1 2537.76 941.22
eco_net eco_lr_blue_bit1
eco_connect u_eco_lr_blue_bit1/A0 _02920_
eco_connect u_eco_lr_blue_bit1/A1 _02914_
eco_connect u_eco_lr_blue_bit1/S eco_lr_blue_clamp_n
eco_connect u_eco_lr_blue_bit1/X eco_lr_blue_bit1
eco_add u_eco_lr_blue_bit0 sg13g2_mux2_1 2514.72 948.78
eco_net eco_lr_blue_bit0
eco_connect u_eco_lr_blue_bit0/A0 _02920_
eco_connect u_eco_lr_blue_bit0/A1 _02910_
eco_connect u_eco_lr_blue_bit0/S eco_lr_blue_clamp_n
eco_connect u_eco_lr_blue_bit0/X eco_lr_blue_bit0
eco_connect u_output.m_axis_tdata\[22\]\$_DFF_PP0_/D eco_lr_blue_bit2
eco_connect u_output.m_axis_tdata\[21\]\$_DFF_PP0_/D eco_lr_blue_bit1
eco_connect u_output.m_axis_tdata\[20\]\$_DFF_PP0_/D eco_lr_blue_bit0

# red, m_axis_tdata[9:0]
# red: pairs of bits, all ones (NAND, NOR) and all zeros (NOR, NAND) of each half
eco_add u_eco_lr_red_high_nand_a sg13g2_nand2_1 2620.92 956.34
eco_net eco_lr_red_high_nand_a
eco_connect u_eco_lr_red_high_nand_a/A _02843_
eco_connect u_eco_lr_red_high_nand_a/B _02828_
eco_connect u_eco_lr_red_high_nand_a/Y eco_lr_red_high_nand_a
eco_add u_eco_lr_red_high_nand_b sg13g2_nand2_1 2620.92 956.34
eco_net eco_lr_red_high_nand_b
eco_connect u_eco_lr_red_high_nand_b/A _02822_
eco_connect u_eco_lr_red_high_nand_b/B _02818_
eco_connect u_eco_lr_red_high_nand_b/Y eco_lr_red_high_nand_b
eco_add u_eco_lr_red_high_nor_a sg13g2_nor2_1 2620.92 956.34
eco_net eco_lr_red_high_nor_a
eco_connect u_eco_lr_red_high_nor_a/A _02843_
eco_connect u_eco_lr_red_high_nor_a/B _02828_
eco_connect u_eco_lr_red_high_nor_a/Y eco_lr_red_high_nor_a
eco_add u_eco_lr_red_high_nor_b sg13g2_nor2_1 2620.92 956.34
eco_net eco_lr_red_high_nor_b
eco_connect u_eco_lr_red_high_nor_b/A _02822_
eco_connect u_eco_lr_red_high_nor_b/B _02818_
eco_connect u_eco_lr_red_high_nor_b/Y eco_lr_red_high_nor_b
eco_add u_eco_lr_red_high_ones sg13g2_nor2_1 2620.92 956.34
eco_net eco_lr_red_high_ones
eco_connect u_eco_lr_red_high_ones/A eco_lr_red_high_nand_a
eco_connect u_eco_lr_red_high_ones/B eco_lr_red_high_nand_b
eco_connect u_eco_lr_red_high_ones/Y eco_lr_red_high_ones
eco_add u_eco_lr_red_high_any sg13g2_nand2_1 2620.92 956.34
eco_net eco_lr_red_high_any
eco_connect u_eco_lr_red_high_any/A eco_lr_red_high_nor_a
eco_connect u_eco_lr_red_high_any/B eco_lr_red_high_nor_b
eco_connect u_eco_lr_red_high_any/Y eco_lr_red_high_any
eco_add u_eco_lr_red_low_nand_a sg13g2_nand2_1 2573.76 952.56
eco_net eco_lr_red_low_nand_a
eco_connect u_eco_lr_red_low_nand_a/A _02708_
eco_connect u_eco_lr_red_low_nand_a/B _02703_
eco_connect u_eco_lr_red_low_nand_a/Y eco_lr_red_low_nand_a
eco_add u_eco_lr_red_low_nand_b sg13g2_nand2_1 2573.76 952.56
eco_net eco_lr_red_low_nand_b
eco_connect u_eco_lr_red_low_nand_b/A _02699_
eco_connect u_eco_lr_red_low_nand_b/B _17309_
eco_connect u_eco_lr_red_low_nand_b/Y eco_lr_red_low_nand_b
eco_add u_eco_lr_red_low_nor_a sg13g2_nor2_1 2573.76 952.56
eco_net eco_lr_red_low_nor_a
eco_connect u_eco_lr_red_low_nor_a/A _02708_
eco_connect u_eco_lr_red_low_nor_a/B _02703_
eco_connect u_eco_lr_red_low_nor_a/Y eco_lr_red_low_nor_a
eco_add u_eco_lr_red_low_nor_b sg13g2_nor2_1 2573.76 952.56
eco_net eco_lr_red_low_nor_b
eco_connect u_eco_lr_red_low_nor_b/A _02699_
eco_connect u_eco_lr_red_low_nor_b/B _17309_
eco_connect u_eco_lr_red_low_nor_b/Y eco_lr_red_low_nor_b
eco_add u_eco_lr_red_low_ones sg13g2_nor2_1 2573.76 952.56
eco_net eco_lr_red_low_ones
eco_connect u_eco_lr_red_low_ones/A eco_lr_red_low_nand_a
eco_connect u_eco_lr_red_low_ones/B eco_lr_red_low_nand_b
eco_connect u_eco_lr_red_low_ones/Y eco_lr_red_low_ones
eco_add u_eco_lr_red_low_any sg13g2_nand2_1 2573.76 952.56
eco_net eco_lr_red_low_any
eco_connect u_eco_lr_red_low_any/A eco_lr_red_low_nor_a
eco_connect u_eco_lr_red_low_any/B eco_lr_red_low_nor_b
eco_connect u_eco_lr_red_low_any/Y eco_lr_red_low_any
# red: clamp when all ones, or all zeros in a valid beat (active low)
eco_add u_eco_lr_red_zeros_valid sg13g2_nor3_1 2620.92 956.34
eco_net eco_lr_red_zeros_valid
eco_connect u_eco_lr_red_zeros_valid/A eco_lr_red_high_any
eco_connect u_eco_lr_red_zeros_valid/B eco_lr_red_low_any
eco_connect u_eco_lr_red_zeros_valid/C eco_lr_valid_n
eco_connect u_eco_lr_red_zeros_valid/Y eco_lr_red_zeros_valid
eco_add u_eco_lr_red_clamp sg13g2_a21oi_2 2620.92 956.34
eco_net eco_lr_red_clamp_n
eco_connect u_eco_lr_red_clamp/A1 eco_lr_red_high_ones
eco_connect u_eco_lr_red_clamp/A2 eco_lr_red_low_ones
eco_connect u_eco_lr_red_clamp/B1 eco_lr_red_zeros_valid
eco_connect u_eco_lr_red_clamp/Y eco_lr_red_clamp_n
# red: bit 2 inverts, bits 1 and 0 take bit 2, when clamped
eco_add u_eco_lr_red_bit2 sg13g2_xnor2_1 2629.92 948.78
eco_net eco_lr_red_bit2
eco_connect u_eco_lr_red_bit2/A _17309_
eco_connect u_eco_lr_red_bit2/B eco_lr_red_clamp_n
eco_connect u_eco_lr_red_bit2/Y eco_lr_red_bit2
eco_add u_eco_lr_red_bit1 sg13g2_mux2_1 2517.6 937.44
eco_net eco_lr_red_bit1
eco_connect u_eco_lr_red_bit1/A0 _17309_
eco_connect u_eco_lr_red_bit1/A1 _02692_
eco_connect u_eco_lr_red_bit1/S eco_lr_red_clamp_n
eco_connect u_eco_lr_red_bit1/X eco_lr_red_bit1
eco_add u_eco_lr_red_bit0 sg13g2_mux2_1 2620.92 956.34
eco_net eco_lr_red_bit0_near
eco_connect u_eco_lr_red_bit0/A0 _17309_
eco_connect u_eco_lr_red_bit0/A1 net11275
eco_connect u_eco_lr_red_bit0/S eco_lr_red_clamp_n
eco_connect u_eco_lr_red_bit0/X eco_lr_red_bit0_near
eco_add u_eco_lr_red_bit0_buf sg13g2_buf_8 2620.92 956.34
eco_net eco_lr_red_bit0
eco_connect u_eco_lr_red_bit0_buf/A eco_lr_red_bit0_near
eco_connect u_eco_lr_red_bit0_buf/X eco_lr_red_bit0
eco_connect u_output.m_axis_tdata\[2\]\$_DFF_PP0_/D eco_lr_red_bit2
eco_connect u_output.m_axis_tdata\[1\]\$_DFF_PP0_/D eco_lr_red_bit1
eco_connect u_output.m_axis_tdata\[0\]\$_DFF_PP0_/D eco_lr_red_bit0

# green, m_axis_tdata[19:10]
eco_add u_eco_lr_green_x5_buf sg13g2_buf_8 2631.84 956.34
eco_net eco_lr_green_x5
eco_connect u_eco_lr_green_x5_buf/A _02881_
eco_connect u_eco_lr_green_x5_buf/X eco_lr_green_x5
# green: pairs of bits, all ones (NAND, NOR) and all zeros (NOR, NAND) of each half
eco_add u_eco_lr_green_high_nand_a sg13g2_nand2_1 2597.88 955.39
eco_net eco_lr_green_high_nand_a
eco_connect u_eco_lr_green_high_nand_a/A _02907_
eco_connect u_eco_lr_green_high_nand_a/B _02904_
eco_connect u_eco_lr_green_high_nand_a/Y eco_lr_green_high_nand_a
eco_add u_eco_lr_green_high_nand_b sg13g2_nand2_1 2597.88 955.39
eco_net eco_lr_green_high_nand_b
eco_connect u_eco_lr_green_high_nand_b/A _02893_
eco_connect u_eco_lr_green_high_nand_b/B _02886_
eco_connect u_eco_lr_green_high_nand_b/Y eco_lr_green_high_nand_b
eco_add u_eco_lr_green_high_nor_a sg13g2_nor2_1 2597.88 955.39
eco_net eco_lr_green_high_nor_a
eco_connect u_eco_lr_green_high_nor_a/A _02907_
eco_connect u_eco_lr_green_high_nor_a/B _02904_
eco_connect u_eco_lr_green_high_nor_a/Y eco_lr_green_high_nor_a
eco_add u_eco_lr_green_high_nor_b sg13g2_nor2_1 2597.88 955.39
eco_net eco_lr_green_high_nor_b
eco_connect u_eco_lr_green_high_nor_b/A _02893_
eco_connect u_eco_lr_green_high_nor_b/B _02886_
eco_connect u_eco_lr_green_high_nor_b/Y eco_lr_green_high_nor_b
eco_add u_eco_lr_green_high_ones sg13g2_nor2_1 2597.88 955.39
eco_net eco_lr_green_high_ones_near
eco_connect u_eco_lr_green_high_ones/A eco_lr_green_high_nand_a
eco_connect u_eco_lr_green_high_ones/B eco_lr_green_high_nand_b
eco_connect u_eco_lr_green_high_ones/Y eco_lr_green_high_ones_near
eco_add u_eco_lr_green_high_any sg13g2_nand2_1 2597.88 955.39
eco_net eco_lr_green_high_any_near
eco_connect u_eco_lr_green_high_any/A eco_lr_green_high_nor_a
eco_connect u_eco_lr_green_high_any/B eco_lr_green_high_nor_b
eco_connect u_eco_lr_green_high_any/Y eco_lr_green_high_any_near
eco_add u_eco_lr_green_high_ones_buf sg13g2_buf_8 2597.88 955.39
eco_net eco_lr_green_high_ones
eco_connect u_eco_lr_green_high_ones_buf/A eco_lr_green_high_ones_near
eco_connect u_eco_lr_green_high_ones_buf/X eco_lr_green_high_ones
eco_add u_eco_lr_green_high_any_buf sg13g2_buf_8 2597.88 955.39
eco_net eco_lr_green_high_any
eco_connect u_eco_lr_green_high_any_buf/A eco_lr_green_high_any_near
eco_connect u_eco_lr_green_high_any_buf/X eco_lr_green_high_any
eco_add u_eco_lr_green_low_nand_a sg13g2_nand2_1 1740.16 956.34
eco_net eco_lr_green_low_nand_a
eco_connect u_eco_lr_green_low_nand_a/A eco_lr_green_x5
eco_connect u_eco_lr_green_low_nand_a/B _02874_
eco_connect u_eco_lr_green_low_nand_a/Y eco_lr_green_low_nand_a
eco_add u_eco_lr_green_low_nand_b sg13g2_nand2_1 1740.16 956.34
eco_net eco_lr_green_low_nand_b
eco_connect u_eco_lr_green_low_nand_b/A _02859_
eco_connect u_eco_lr_green_low_nand_b/B net11236
eco_connect u_eco_lr_green_low_nand_b/Y eco_lr_green_low_nand_b
eco_add u_eco_lr_green_low_nor_a sg13g2_nor2_1 1740.16 956.34
eco_net eco_lr_green_low_nor_a
eco_connect u_eco_lr_green_low_nor_a/A eco_lr_green_x5
eco_connect u_eco_lr_green_low_nor_a/B _02874_
eco_connect u_eco_lr_green_low_nor_a/Y eco_lr_green_low_nor_a
eco_add u_eco_lr_green_low_nor_b sg13g2_nor2_1 1740.16 956.34
eco_net eco_lr_green_low_nor_b
eco_connect u_eco_lr_green_low_nor_b/A _02859_
eco_connect u_eco_lr_green_low_nor_b/B net11236
eco_connect u_eco_lr_green_low_nor_b/Y eco_lr_green_low_nor_b
eco_add u_eco_lr_green_low_ones sg13g2_nor2_1 1740.16 956.34
eco_net eco_lr_green_low_ones
eco_connect u_eco_lr_green_low_ones/A eco_lr_green_low_nand_a
eco_connect u_eco_lr_green_low_ones/B eco_lr_green_low_nand_b
eco_connect u_eco_lr_green_low_ones/Y eco_lr_green_low_ones
eco_add u_eco_lr_green_low_any sg13g2_nand2_1 1740.16 956.34
eco_net eco_lr_green_low_any
eco_connect u_eco_lr_green_low_any/A eco_lr_green_low_nor_a
eco_connect u_eco_lr_green_low_any/B eco_lr_green_low_nor_b
eco_connect u_eco_lr_green_low_any/Y eco_lr_green_low_any
# green: clamp when all ones, or all zeros in a valid beat (active low)
eco_add u_eco_lr_green_zeros_valid sg13g2_nor3_1 1718.4 956.34
eco_net eco_lr_green_zeros_valid
eco_connect u_eco_lr_green_zeros_valid/A eco_lr_green_high_any
eco_connect u_eco_lr_green_zeros_valid/B eco_lr_green_low_any
eco_connect u_eco_lr_green_zeros_valid/C eco_lr_valid_n
eco_connect u_eco_lr_green_zeros_valid/Y eco_lr_green_zeros_valid
eco_add u_eco_lr_green_clamp sg13g2_a21oi_2 1718.4 956.34
eco_net eco_lr_green_clamp_n
eco_connect u_eco_lr_green_clamp/A1 eco_lr_green_high_ones
eco_connect u_eco_lr_green_clamp/A2 eco_lr_green_low_ones
eco_connect u_eco_lr_green_clamp/B1 eco_lr_green_zeros_valid
eco_connect u_eco_lr_green_clamp/Y eco_lr_green_clamp_n
# green: bit 2 inverts, bits 1 and 0 take bit 2, when clamped
eco_add u_eco_lr_green_bit2 sg13g2_xnor2_1 1756.32 952.56
eco_net eco_lr_green_bit2
eco_connect u_eco_lr_green_bit2/A net11236
eco_connect u_eco_lr_green_bit2/B eco_lr_green_clamp_n
eco_connect u_eco_lr_green_bit2/Y eco_lr_green_bit2
eco_add u_eco_lr_green_bit1 sg13g2_mux2_1 1680.48 960.12
eco_net eco_lr_green_bit1
eco_connect u_eco_lr_green_bit1/A0 net11236
eco_connect u_eco_lr_green_bit1/A1 net10956
eco_connect u_eco_lr_green_bit1/S eco_lr_green_clamp_n
eco_connect u_eco_lr_green_bit1/X eco_lr_green_bit1
eco_add u_eco_lr_green_bit0 sg13g2_mux2_1 1699.68 948.78
eco_net eco_lr_green_bit0
eco_connect u_eco_lr_green_bit0/A0 net11236
eco_connect u_eco_lr_green_bit0/A1 net11190
eco_connect u_eco_lr_green_bit0/S eco_lr_green_clamp_n
eco_connect u_eco_lr_green_bit0/X eco_lr_green_bit0
eco_connect u_output.m_axis_tdata\[12\]\$_DFF_PP0_/D eco_lr_green_bit2
eco_connect u_output.m_axis_tdata\[11\]\$_DFF_PP0_/D eco_lr_green_bit1
eco_connect u_output.m_axis_tdata\[10\]\$_DFF_PP0_/D eco_lr_green_bit0

# cells added: 56
