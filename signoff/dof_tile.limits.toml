# dof_tile: the arithmetic tile, hardened once and placed six times in sylhet_dof
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                 # ceiling: twice the planned 15,000 cells of one tile

[limits]
ir_drop_pct = 1.0             # the tile's share of the 2% static drop per rail; the top has the other 1.0

[routing]
top_layer = "Metal4"          # tiles route signals on Metal1 to Metal4
top_supply_layer = "Metal5"   # tile grid on Metal4 and Metal5

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.41
uncertainty_ns = [0.05, 0.22]

# core clock, scan shift and scan capture at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline fixed at RTL freeze: the specification's 58% utilization of the
# 244,086 um2 of standard cells of the routed tile at the frozen RTL, with the
# core margins, is 437,200 um2 of die; the bound leaves one row of rounding.
[[goal]]
figure = "die_area_um2"
max = 440000
