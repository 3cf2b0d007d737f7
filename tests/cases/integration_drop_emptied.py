# file: doc/generated/integration_drop.rst
# expect: integration_drop.rst: no line for sylhet_dof.drop.VDD.pct, sylhet_dof.drop.VDD.mv, which the record gives as '[0-9.]+%, [0-9.]+ mV'
# expect: integration_drop.rst: no line for dof_tile.drop.VSS.pct, dof_tile.drop.VSS.mv
# The drop table with only its first line.
import sys

print(sys.stdin.readline(), end="")
