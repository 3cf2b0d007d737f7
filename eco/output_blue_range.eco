# Trial: blue held to 64..959, from the output groups' spares.
# Written by scripts/eco_trials.py from the routed DEF; do not edit.

# all ones (hi) and all zeros of bits 9 to 6
eco_take spare_output2_nand2_1_0
eco_net eco_blue_nand_a
eco_connect spare_output2_nand2_1_0/A _03503_
eco_connect spare_output2_nand2_1_0/B _03501_
eco_connect spare_output2_nand2_1_0/Y eco_blue_nand_a
eco_take spare_output2_nand2_1_1
eco_net eco_blue_nand_b
eco_connect spare_output2_nand2_1_1/A _03499_
eco_connect spare_output2_nand2_1_1/B _03497_
eco_connect spare_output2_nand2_1_1/Y eco_blue_nand_b
eco_take spare_output2_nor2_1_0
eco_net eco_blue_hi
eco_connect spare_output2_nor2_1_0/A eco_blue_nand_a
eco_connect spare_output2_nor2_1_0/B eco_blue_nand_b
eco_connect spare_output2_nor2_1_0/Y eco_blue_hi
eco_take spare_output2_nor2_1_1
eco_net eco_blue_nor_a
eco_connect spare_output2_nor2_1_1/A _03503_
eco_connect spare_output2_nor2_1_1/B _03501_
eco_connect spare_output2_nor2_1_1/Y eco_blue_nor_a
eco_take spare_output1_nor2_1_0
eco_net eco_blue_nor_b
eco_connect spare_output1_nor2_1_0/A _03499_
eco_connect spare_output1_nor2_1_0/B _03497_
eco_connect spare_output1_nor2_1_0/Y eco_blue_nor_b
eco_take spare_output2_a21oi_1_0
eco_net eco_blue_keep
eco_connect spare_output2_a21oi_1_0/A1 eco_blue_nor_a
eco_connect spare_output2_a21oi_1_0/A2 eco_blue_nor_b
eco_connect spare_output2_a21oi_1_0/B1 eco_blue_hi
eco_connect spare_output2_a21oi_1_0/Y eco_blue_keep
# strong copies of hi and keep for the seven bits
eco_take spare_output2_buf_4_0
eco_net eco_blue_hi_bits
eco_connect spare_output2_buf_4_0/A eco_blue_hi
eco_connect spare_output2_buf_4_0/X eco_blue_hi_bits
eco_take spare_output1_buf_4_0
eco_net eco_blue_keep_bits
eco_connect spare_output1_buf_4_0/A eco_blue_keep
eco_connect spare_output1_buf_4_0/X eco_blue_keep_bits
# bit 6: valid ^ hi when clamped
eco_take spare_output2_xor2_1_0
eco_net eco_blue_bit6_clamped
eco_connect spare_output2_xor2_1_0/A net2741
eco_connect spare_output2_xor2_1_0/B eco_blue_hi
eco_connect spare_output2_xor2_1_0/X eco_blue_bit6_clamped
eco_take spare_output1_mux2_1_0
eco_net eco_blue_bit6
eco_connect spare_output1_mux2_1_0/A0 eco_blue_bit6_clamped
eco_connect spare_output1_mux2_1_0/A1 _03497_
eco_connect spare_output1_mux2_1_0/S eco_blue_keep_bits
eco_connect spare_output1_mux2_1_0/X eco_blue_bit6
# bits 5 to 0: hi when clamped
eco_take spare_output2_mux2_1_0
eco_net eco_blue_bit5
eco_connect spare_output2_mux2_1_0/A0 eco_blue_hi_bits
eco_connect spare_output2_mux2_1_0/A1 _03495_
eco_connect spare_output2_mux2_1_0/S eco_blue_keep_bits
eco_connect spare_output2_mux2_1_0/X eco_blue_bit5
eco_take spare_output1_mux2_1_1
eco_net eco_blue_bit4
eco_connect spare_output1_mux2_1_1/A0 eco_blue_hi_bits
eco_connect spare_output1_mux2_1_1/A1 _03493_
eco_connect spare_output1_mux2_1_1/S eco_blue_keep_bits
eco_connect spare_output1_mux2_1_1/X eco_blue_bit4
eco_take spare_output2_mux2_1_1
eco_net eco_blue_bit3
eco_connect spare_output2_mux2_1_1/A0 eco_blue_hi_bits
eco_connect spare_output2_mux2_1_1/A1 _03491_
eco_connect spare_output2_mux2_1_1/S eco_blue_keep_bits
eco_connect spare_output2_mux2_1_1/X eco_blue_bit3
eco_take spare_output2_a21o_1_0
eco_net eco_blue_bit2
eco_connect spare_output2_a21o_1_0/A1 _03489_
eco_connect spare_output2_a21o_1_0/A2 eco_blue_keep_bits
eco_connect spare_output2_a21o_1_0/B1 eco_blue_hi_bits
eco_connect spare_output2_a21o_1_0/X eco_blue_bit2
eco_take spare_output1_a21o_1_0
eco_net eco_blue_bit1
eco_connect spare_output1_a21o_1_0/A1 _03485_
eco_connect spare_output1_a21o_1_0/A2 eco_blue_keep_bits
eco_connect spare_output1_a21o_1_0/B1 eco_blue_hi_bits
eco_connect spare_output1_a21o_1_0/X eco_blue_bit1
eco_take spare_output1_a21oi_1_0
eco_net eco_blue_bit0_n
eco_connect spare_output1_a21oi_1_0/A1 _03481_
eco_connect spare_output1_a21oi_1_0/A2 eco_blue_keep_bits
eco_connect spare_output1_a21oi_1_0/B1 eco_blue_hi_bits
eco_connect spare_output1_a21oi_1_0/Y eco_blue_bit0_n
eco_take spare_output2_inv_1_0
eco_net eco_blue_bit0
eco_connect spare_output2_inv_1_0/A eco_blue_bit0_n
eco_connect spare_output2_inv_1_0/Y eco_blue_bit0
# the new D nets
eco_connect u_output.m_axis_tdata\[26\]\$_DFF_PP0_/D eco_blue_bit6
eco_connect u_output.m_axis_tdata\[25\]\$_DFF_PP0_/D eco_blue_bit5
eco_connect u_output.m_axis_tdata\[24\]\$_DFF_PP0_/D eco_blue_bit4
eco_connect u_output.m_axis_tdata\[23\]\$_DFF_PP0_/D eco_blue_bit3
eco_connect u_output.m_axis_tdata\[22\]\$_DFF_PP0_/D eco_blue_bit2
eco_connect u_output.m_axis_tdata\[21\]\$_DFF_PP0_/D eco_blue_bit1
eco_connect u_output.m_axis_tdata\[20\]\$_DFF_PP0_/D eco_blue_bit0

# spares taken: 17
