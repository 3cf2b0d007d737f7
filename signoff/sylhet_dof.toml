# sylhet_dof: sign-off configuration of the top level
include = ["signoff/sylhet_dof.limits.toml", "signoff/sylhet_dof.feed.toml", "signoff/sylhet_dof.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sylhet_dof.v"
def = "build/sylhet_dof/final.def"
gds = "build/sylhet_dof/final.gds"
