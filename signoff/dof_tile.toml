# dof_tile: sign-off configuration of the arithmetic tile
include = "signoff/dof_tile.limits.toml"
design = "designs/dof_tile.json"

[files]
synth = "build/synth/dof_tile.v"
def = "build/dof_tile/final.def"
gds = "build/dof_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dof_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dof_tile.shift.sdc"]

# tile port budgets: the top spends 4.0 ns outside the tile on each side,
# in both modes, and the scan ports take the shift budget in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"
