# The run's log ends without its result line, as a run that stopped early.
# edit: LOG
# expect: has no PEAK POWER RUN line
/^PEAK POWER RUN:/d
