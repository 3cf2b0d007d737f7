# sylhet_dof: sign-off configuration of the top level
include = "signoff/sylhet_dof.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/sylhet_dof.v"
def = "build/sylhet_dof/final.def"
gds = "build/sylhet_dof/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sylhet_dof.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sylhet_dof.shift.sdc"]

# drivers and loads of every port, from the interface document
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
