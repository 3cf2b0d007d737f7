# file: rtl/dof_mbist.sv
# run: +test=reset_min +seed=5
# A start is taken while scan_mode is high.
# expect: ERROR at .* \(reset_min\): s_axis_tready fell outside rst_n
# expect: BENCH FAIL
s/assign start = request_sync \&\& !request_previous \&\& !scan_mode \&\& (state == IDLE);/assign start = request_sync \&\& !request_previous \&\& (state == IDLE);/
