# sylhet_dof clock tree

set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Liberty's fanout limit of 8 binds the clock nets too, leaves included.
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_max_skew 0.15
set cts_options {}

# The root sits in the middle of the band, and the SRAMs join the tree after
# it is built, on an early branch.
set cts_tree_script flow/sylhet_dof/clock_steps.tcl

# The SRAMs are clocked this much ahead of the flops around them. Their
# inputs need up to 1.38 ns of hold at the slow corner, which the early
# clock covers instead of delay cells, and the read path keeps its slack.
set sram_clock_advance 1.0
set sram_clock_pin A_CLK
set sram_clock_buffer sg13g2_buf_8

# Repair after the tree. Hold into the SRAMs needs a margin of 0.1 ns.
set cts_setup_margin 0.3
set cts_hold_margin 0.1
