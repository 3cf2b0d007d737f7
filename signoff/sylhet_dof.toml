# sylhet_dof: sign-off configuration of the top level
include = ["signoff/sylhet_dof.limits.toml", "signoff/sylhet_dof.feed.toml", "signoff/sylhet_dof.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sylhet_dof.v"
def = "build/sylhet_dof/final.def"
gds = "build/sylhet_dof/final.gds"

# the 148.5 MHz grade: clk at the 1080p60 pixel clock
[[goal]]
figure = "period_ns"
max = 6.734

# Workload power at the typical corner at 6.734 ns, within release 1.2's
# 219.6 mW at 135 MHz
[[goal]]
figure = "power_mw"
max = 219.6

# the macro is delivered filled, so its GDS is held to the kit's density rules
[decks]
density = true
