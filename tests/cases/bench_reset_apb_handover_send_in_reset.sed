# file: rtl/dof_apb.sv
# run: +test=reset_apb_handover +seed=9
# A settings send starts at every pclk edge under presetn again (review row
# R11), so the send register takes the reset settings while the core may
# still be copying it.
# expect: ERROR at .* \(reset_apb_handover\): output
# expect: BENCH FAIL
s/assign send_start = send_wanted \&\& send_idle \&\& ready;/assign send_start = send_wanted \&\& send_idle;/
