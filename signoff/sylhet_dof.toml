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

# the kit's own LEFs, which hold the TopMetal via rules that the grid uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# the hardened tile, six instances
[[macro]]
name = "dof_tile"
lef = "build/dof_tile/dof_tile.lef"
gds = "build/dof_tile/final.gds"
lib = { slow = "build/dof_tile/dof_tile_slow.lib", typical = "build/dof_tile/dof_tile_typ.lib", fast = "build/dof_tile/dof_tile_fast.lib" }

# scan data ports in func keep the stream budget, and are cut there by a
# false path because no flop takes scan data in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# the stream and APB ports keep their func budgets in shift
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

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
