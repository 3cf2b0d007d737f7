# sylhet_dof: the defocus engine top level, holding six dof_tile instances and nine line SRAMs
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                 # ceiling: twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0             # the top's share of the 2% static drop per rail; each tile has the other 1.0

[routing]
top_layer = "Metal5"          # the top routes signals through Metal5
top_supply_layer = "TopMetal2"   # top grid on Metal5, TopMetal1 and TopMetal2

# nine 256x48 single-port line SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# core clock, functional mode: 135 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.41
uncertainty_ns = [0.05, 0.22]

# APB clock, functional mode: 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# both clocks in scan shift and in scan capture (stuck-at, at the shift rate): 25 MHz
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# pixel input, west edge: 65% of the period outside the block
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# pixel output, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# APB, south edge, against pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan, south edge, in scan shift and scan capture
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# one pixel per clock, from the testbench's sustained workload run
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# at most 19 clocks from the beat that completes a window to its output beat
[[goal]]
figure = "bench_latency_cycles"
max = 19
