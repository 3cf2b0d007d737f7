# A spare NAND took a signal on one input and kept the other on its tie.
# expect: spare_e5_control0_nand2_1_0: inputs partly tied, A on spare_e5_control0_low_0, B on rst_n
/^    - spare_e5_control0_low_0 /s/ ( spare_e5_control0_nand2_1_0 B )//
/^    - rst_n ( PIN rst_n )/s/( PIN rst_n )/& ( spare_e5_control0_nand2_1_0 B )/
