# file: rtl/dof_mbist.sv
# run: +test=settings +seed=2
# The flush after the last operation takes one clock more, so a full run
# holds s_axis_tready low for 17,929 clocks, and the run of five
# backgrounds of the stored-bit case for 12,905.
# expect: ERROR at .* \(settings\): seven backgrounds: s_axis_tready low for 17929 clocks in a run of 7 backgrounds, expected 17928
# expect: ERROR at .* \(settings\): stored bit in SRAM 6, element 5, background 4: s_axis_tready low for 12905 clocks in a run of 5 backgrounds, expected 12904
# expect: BENCH FAIL: 2 errors in settings
s/(count == 8'd7)/(count == 8'd8)/g
