# file: doc/generated/integration_supply.rst
# expect: integration_supply.rst:[0-9]+: stale sylhet_dof.power_mw, sylhet_dof.supply_v
# expect: the file reads 'sign-off, each tile at its own bench +193.9 mW
# Release 1.3's workload power at 7.41 ns, left in the table by hand.
/each tile at its own bench/ s/  [0-9][0-9][0-9]\.[0-9] mW/  193.9 mW/
