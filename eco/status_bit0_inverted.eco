# Trial: STATUS bit 0 (stream_error) reads inverted.
# Written by scripts/eco_trials.py from the routed DEF; do not edit.

eco_take spare_apb1_inv_1_0
eco_net eco_status_bit0
eco_connect spare_apb1_inv_1_0/A u_apb.status_copy\[23\]
eco_connect spare_apb1_inv_1_0/Y eco_status_bit0
eco_connect _18790_/A2 eco_status_bit0
