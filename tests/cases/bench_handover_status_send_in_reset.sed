# file: rtl/dof_status_tx.sv
# run: +test=handover +seed=8
# The status send starts at every clk edge under rst_n again (review row
# R12), so the status word takes zeros during the reset.
# expect: during rst_n \(after write 1 of 1\) STATUS reads 00000004
# expect: BENCH FAIL
s/assign send_start = running && (ack_sync == status_request);/assign send_start = (ack_sync == status_request);/
