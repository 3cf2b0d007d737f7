# Every other row is taken away, which halves the core.
# expect: utilization [0-9.]+% of the core, more than 58%
/^ROW ROW_[0-9]*[13579] /d
