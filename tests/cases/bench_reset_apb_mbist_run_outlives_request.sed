# file: rtl/dof_mbist.sv
# run: +test=reset_apb +seed=4
# The controller no longer ends a run when the request falls, so presetn
# during a run leaves the stream held to the end of the run.
# expect: ERROR at .* \(reset_apb\): presetn during a run: s_axis_tready still low at the sixth falling clk edge after presetn fell
# expect: BENCH FAIL
s/end else if (!request_sync) begin/end else if (1'b0) begin/
