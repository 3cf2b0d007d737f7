# A spare inverter was resized, so its name no longer says its cell.
# expect: spare_e5_control0_inv_1_0 is a sg13g2_inv_2
s/- spare_e5_control0_inv_1_0 sg13g2_inv_1 /- spare_e5_control0_inv_1_0 sg13g2_inv_2 /
