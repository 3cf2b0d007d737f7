# The run's log lacks the self-test's start.
# edit: LOG
# expect: reports no selftest event
/^PEAK EVENT selftest /d
