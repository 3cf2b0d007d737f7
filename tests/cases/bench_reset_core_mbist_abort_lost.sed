# file: rtl/dof_mbist_apb.sv
# run: +test=reset_core +seed=3
# An rst_n during a run clears busy but does not set aborted.
# expect: ERROR at .* \(reset_core\): rst_n during a run: MBIST_STATUS reads 00000000, expected 00000004
# expect: ERROR at .* \(reset_core\): after rst_n ended a run: MBIST_STATUS reads 00000000, expected 00000004
# expect: BENCH FAIL: 2 errors in reset_core
s/aborted <= 1'b1;/aborted <= 1'b0;/
