# sylhet_dof clock tree

set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Liberty's fanout limit of 8 binds the clock nets too, leaves included.
# Clusters of up to 120 um, buffers up to 300 um apart and a slew aim of
# 0.20 ns at the clock pins took the tree on release 1.3's placement from
# 2,290 buffers (2.6 to 3.8 ns) to 1,191 (1.7 to 2.9 ns), with at most
# 0.19 ns at a register at slow (C11, C14). An aim of 0.30 ns left 0.29 ns
# there, over the sign-off's 0.15 ns limit at typical (C12).
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 300
set cts_max_skew 0.15
set cts_slew_aim 0.20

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
