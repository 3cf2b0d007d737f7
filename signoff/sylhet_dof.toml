# sylhet_dof: sign-off configuration of the top level
include = ["signoff/sylhet_dof.limits.toml", "signoff/sylhet_dof.feed.toml", "signoff/sylhet_dof.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sylhet_dof.v"
def = "build/sylhet_dof/final.def"
gds = "build/sylhet_dof/final.gds"

# Workload power at the typical corner, 5% under release 1.2's 219.6 mW
[[goal]]
figure = "power_mw"
max = 208.6
