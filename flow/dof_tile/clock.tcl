# dof_tile clock tree

# The clock pin sits at the middle of the band edge, and the top balances its
# own tree against the tile's insertion delay, so the tile's tree is kept short.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Liberty's fanout limit of 8 binds the clock nets too, leaves included.
# With clusters of up to 120 um, buffers up to 300 um apart and a slew aim
# of 0.30 ns at the clock pins, the tree of release 1.2 (637 buffers, 1.45
# to 1.49 ns) became 382 buffers at 1.21 to 1.30 ns (T11), whose largest
# slew at a register is 0.143 ns at slow, under the sign-off's 0.15 ns at
# typical.
# Without tree balance the gated branches don't wait for the free ones.
set cts_cluster_size 8
set cts_cluster_diameter 120
set cts_buffer_distance 300
set cts_slew_aim 0.30
set cts_tree_balance 0

# Without a bound the tree builder spends skew on timing, which the top's
# balance against the tile's views can't follow.
set cts_max_skew 0.15

# Repair after the tree. The sign-off reads hold up to 14 ps under the
# flow's figure (F67 against T12), and its floor is 0.08 ns, so the margin
# is 0.13 ns here and after global route.
set cts_setup_margin 0.0
set cts_hold_margin 0.13
