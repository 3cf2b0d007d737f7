# file: tb/dof_stimulus.sv
# run: +test=extremes +seed=7
# The rounding edges look for a mean that moves with the sum unchanged, so
# none is placed.
# expect: extremes: rounding edges below a half R 0 G 0 B 0, on a half R 0 G 0 B 0
# expect: ERROR at .* \(extremes\): no rounding edge below a half in red
# expect: ERROR at .* \(extremes\): no rounding edge on a half in blue
# expect: BENCH FAIL: 6 errors in extremes
s/moved = legal_channel(rounded_mean(kind ? sum - 1 : sum + 1, weight));/moved = mean;/
