# dof_tile global route and repair after routing

# Global route capacity kept back on each layer. Metal2 is crowded by the
# cells' pins, and detailed routing slows down badly when it is full.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Repair on the global routes works up to 0.35 ns of setup: the sign-off
# read the tile's output sum_data[70] 27 ps under the flow's +0.325 (T10),
# and the floor is +0.30, while hardly any other path lies under 0.35.
set eco_setup_margin 0.35
set eco_hold_margin 0.10

# Antenna repair after global routing keeps a margin on the kit's ratios.
set antenna_ratio_margin 30

# Detailed routing starts from a global route with at most this much
# overflow against the adjusted capacity. The tile's few single-track spots
# sit by the clock root and in the channels' middle, where the layers still
# have free tracks. The colors' clock gates of release 1.3 brought them from
# at most 4 to 8.
set route_overflow_limit 10
