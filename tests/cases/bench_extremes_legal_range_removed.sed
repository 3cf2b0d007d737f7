# file: rtl/dof_output.sv
# run: +test=extremes +seed=7
# The output register takes the colors without the legal range, as in
# release 1.1, so a channel under 4 or over 1019 leaves unchanged.
# expect: ERROR at .* \(extremes\): .*expected rgb
# expect: BENCH FAIL: [0-9]+ errors in extremes
s/legal_range(blurred_color)/blurred_color/
s/legal_range(color_e\[16\])/color_e[16]/
