# file: runs/handoff_figures.json
# expect: sylhet_dof.power_mw is 193.86 \(F[0-9]+\), runs/signoff.csv gives [0-9.]+ for sylhet_dof
# expect: integration_supply.rst:[0-9]+: stale sylhet_dof.power_mw, sylhet_dof.supply_v
# A record whose top power is release 1.3's, against the sign-off record.
s/"sylhet_dof.power_mw": {"value": [0-9.]*,/"sylhet_dof.power_mw": {"value": 193.86,/
