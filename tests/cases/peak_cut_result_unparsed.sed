# The result line words the dump's span otherwise.
# edit: LOG
# expect: unparsed result: PEAK POWER RUN
s/dumped from/dumped at/
