# dof_tile: sign-off configuration of the arithmetic tile
include = ["signoff/dof_tile.limits.toml", "signoff/dof_tile.feed.toml"]
design = "designs/dof_tile.json"

[files]
synth = "build/synth/dof_tile.v"
def = "build/dof_tile/final.def"
gds = "build/dof_tile/final.gds"

# the 148.5 MHz grade: clk at the 1080p60 pixel clock
[[goal]]
figure = "period_ns"
max = 6.734

[[mode]]
name = "func"
sdc = ["constraints/dof_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dof_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dof_tile.capture.sdc"]

# Tile port budgets: the top spends 4.0 ns outside the tile on each side, 4.5
# ns on center_data, 5.2 ns on rst_n and 4.8 ns on tap_blur and sum_data, in
# every mode. The scan ports take 20 ns in shift and capture, the top's own
# 16 ns and its wire to the tile. In capture the top's scan_mode passes its
# reset port past the synchronizer, and rst_n takes 22 ns, the top's 16 ns
# and its path through the bypass to the farthest tile.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.2]

[[timing.port]]
name = "tap_blur"
input_ns = [0.0, 4.8]

[[timing.port]]
name = "center_data*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "sum_data*"
output_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# the tile is delivered filled, so its GDS is held to the kit's density rules
[decks]
density = true
