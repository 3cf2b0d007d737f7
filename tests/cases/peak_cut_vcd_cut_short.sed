# The run's VCD stops early, as a dump that was not flushed.
# edit: RUN_VCD
# expect: ends at [0-9.]+ ns, before the run's end at [0-9.]+ ns
4000000q
