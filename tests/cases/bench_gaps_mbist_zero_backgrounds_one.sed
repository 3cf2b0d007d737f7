# file: rtl/dof_mbist.sv
# run: +test=gaps +seed=1
# A backgrounds field of 0 runs one background instead of seven, so the
# injection in background 6 is never reached.
# expect: ERROR at .* \(gaps\): .*: s_axis_tready low for 2568 clocks in a run of 7 backgrounds, expected 18024
# expect: ERROR at .* \(gaps\): .*: MBIST_STATUS reads 0000000a, expected 01000002
# expect: BENCH FAIL: [0-9]+ errors in gaps
s/assign last_background = (config_backgrounds == 3'd0) ? 3'd6 :/assign last_background = (config_backgrounds == 3'd0) ? 3'd0 :/
