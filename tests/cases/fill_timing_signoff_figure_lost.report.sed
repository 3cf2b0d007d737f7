# The sign-off's report lacks the hold slack of mode shift at fast.
# expect: fill timing: FAIL .*/report\.json has 0 figures hold_slack_shift_fast_\*_ns, not one
/^  "hold_slack_shift_fast_[^"]*_ns": /d
