# the header line lost
# expect: does not start with the report.s header
1d
