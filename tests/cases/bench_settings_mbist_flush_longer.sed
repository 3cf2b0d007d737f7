# file: rtl/dof_mbist.sv
# run: +test=settings +seed=2
# The flush after the last operation takes one clock more, so a full run
# holds s_axis_tready low for 17,929 clocks.
# expect: ERROR at .* \(settings\): seven backgrounds: s_axis_tready low for 17929 clocks in a run of 7 backgrounds, expected 17928
# expect: BENCH FAIL: 1 errors in settings
s/(count == 8'd7)/(count == 8'd8)/g
