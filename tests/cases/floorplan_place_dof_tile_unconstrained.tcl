# The sums lose their output delays.
# expect: place check: mode func: unconstrained endpoints: sum_data\[0\]
file mkdir build/ci/cases
set sdc [write_sdc_without $sdc build/ci/cases/unconstrained.sdc {sum_data}]
