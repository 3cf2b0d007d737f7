# file: tb/sylhet_dof_tb.sv
# run: +test=extremes +seed=7
# The bypass frame of colors about the ends of the legal range is left out,
# so no bypass beat is limited and the six bypass bins stay empty.
# expect: extremes: bypass beats limited, low R 0 G 0 B 0, high R 0 G 0 B 0
# expect: ERROR at .* \(extremes\): no bypass beat with red limited low
# expect: ERROR at .* \(extremes\): no bypass beat with blue limited high
# expect: BENCH FAIL: 6 errors in extremes
/write_settings(make_settings(400, 255, 1));/,/wait_drained();/d
