# file: rtl/dof_mbist_apb.sv
# run: +test=handover +seed=8
# The APB side aborts a run whenever it sees the core in reset, not only
# when core_alive falls, so a start during rst_n is aborted at once instead
# of waiting for the core.
# expect: ERROR at .* \(handover\): a start during rst_n, just after the start: MBIST_STATUS reads 00000004, expected 00000001
# expect: ERROR at .* \(handover\): a start during rst_n: MBIST_STATUS reads 00000004, expected 0000000a
# expect: BENCH FAIL
s/assign abort = busy \&\& core_alive_fall \&\& !result_take;/assign abort = busy \&\& !core_alive_sync \&\& !result_take;/
