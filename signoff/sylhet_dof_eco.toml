# sylhet_dof after an ECO on its routed layout: the layout, the patched RTL
# and its synthesis in build/eco/ECO/, judged against the same limits
include = ["signoff/sylhet_dof.limits.toml", "signoff/sylhet_dof.feed.toml", "signoff/sylhet_dof.common.toml"]
name = "sylhet_dof_eco-$eco"
design = "build/eco/$eco/design.json"

[vars]
eco = "legal_range"

[files]
synth = "build/eco/$eco/src/build/synth/sylhet_dof.v"
def = "build/eco/$eco/final.def"
gds = "build/eco/$eco/final.gds"

# The ECO keeps the released placement: no cell of the base moved or went.
# The check leaves fill aside, which new cells replace under them.
[frozen]
start = "build/sylhet_dof/final.def"
keep = ["ports", "pins", "outline", "placement"]
