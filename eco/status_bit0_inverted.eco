# Trial: STATUS bit 0 (stream_error) reads inverted. A spare inverter of
# the APB group goes between the status copy and the read multiplexer; the
# copy's hold path and the scan chain keep the flop's own output.
eco_take spare_apb0_inv_1_0
eco_net eco_status_bit0
eco_connect spare_apb0_inv_1_0/A u_apb.status_copy\[23\]
eco_connect spare_apb0_inv_1_0/Y eco_status_bit0
eco_connect _18500_/B1 eco_status_bit0
