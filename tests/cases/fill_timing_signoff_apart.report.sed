# The sign-off's setup of mode func at slow lies 0.08 ns above this reading without fill.
# expect: fill timing: FAIL dof_tile func slow setup without fill \+[0-9.]+ ns is 0\.0[0-9]+ ns from the sign-off's \+0\.304 ns, over 0\.02 ns
/^  "setup_slack_func_slow_[^"]*_ns": /s/: [-0-9.]*,$/: 0.304145,/
