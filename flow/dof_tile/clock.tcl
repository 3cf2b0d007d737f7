# dof_tile clock tree

# The clock pin sits at the middle of the band edge, and the top balances its
# own tree against the tile's insertion delay, so the tile's tree is kept short.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# Liberty's fanout limit of 8 binds the clock nets too, leaves included.
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100

# Without a bound the tree builder spends skew on timing, which the top's
# balance against the tile's views can't follow.
set cts_max_skew 0.10

# Repair after the tree. With a hold margin of 0.05 ns the layout with spares
# read 0.063 ns of hold at tap_data in sign-off, under release 1.0's
# 0.076 ns, so the margin is 0.08 ns here and after global route.
set cts_setup_margin 0.0
set cts_hold_margin 0.08
