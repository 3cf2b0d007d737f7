# file: runs/releases.csv
# expect: release [0-9.]+ power_mw 213.20, the record's sylhet_dof.power_mw [0-9.]+ \(F[0-9]+\)
# expect: integration_releases.rst:[0-9]+: stale release [0-9.]+ power_mw
# Release 1.3's layouts at 6.734 ns given as the power of the release that
# the record's top run signs off (the last row).
$ s/^\([^,]*,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,[^,]*,\)[0-9.]*,/\1213.20,/
