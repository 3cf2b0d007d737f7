# A spare's input was freed from its tie and left on no net.
# expect: spare_e5_control0_xor2_1_0: input B on no net
/^    - spare_e5_control0_low_3 /s/ ( spare_e5_control0_xor2_1_0 B )//
