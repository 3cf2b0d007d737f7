# dof_tile global route and repair after routing

# Global route capacity kept back on each layer. Metal2 is crowded by the
# cells' pins, and detailed routing slows down badly when it is full.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Repair on the global routes works up to 0.20 ns of setup, the floor of
# +0.10 ns and about 0.1 ns for the sign-off's extraction, and hold to 0.13
# ns: at 6.734 ns the sign-off read the tile's hold 14 ps under the flow's
# figure (F67 against T12), on tap_data into taps_e5, and the floor is
# 0.08 ns. Every resized cell counts six times in the top's power.
set eco_setup_margin 0.20
set eco_hold_margin 0.13

# Antenna repair after global routing keeps a margin on the kit's ratios.
set antenna_ratio_margin 30

# Detailed routing starts from a global route with at most this much
# overflow against the adjusted capacity. The tile's few single-track spots
# sit by the clock root and in the channels' middle, where the layers still
# have free tracks. The colors' clock gates of release 1.3 brought them from
# at most 4 to 8.
set route_overflow_limit 10
