# sylhet_dof global route and repair after routing

# Global route capacity kept back on each layer. Metal2 is crowded by the
# cells' pins, and detailed routing slows down badly when it is full.
set route_adjustments {Metal2 0.4 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# The sign-off's slow extraction reads the top's long wires about 0.35 ns
# slower than the flow's own, so repair keeps that much in hand.
set eco_setup_margin 0.3

# Hold keeps 0.16 ns on the global routes: the floor at sign-off is 0.08,
# the sign-off read the first layouts of release 1.3 up to 0.009 ns under
# the flow's final figure, and detailed routing took up to 0.05 ns from the
# line store's paths at fast (R16: +0.059 ns after a margin of 0.11).
set eco_hold_margin 0.16

# Hold repair times mode shift too. The scan inputs count from the mean
# clock arrival, which at fast lies 0.054 ns lower in shift than in func,
# and the first sign-off of release 1.7 (F102) read 0.064 ns of hold from
# scan_in[17] into the window in shift, where the flow read 0.12 ns. Hold
# repair keeps the setup margin, since without it a delay cell on a line
# store path into the window left that path at -0.0002 ns in the sign-off
# (R30). Taking only the scan inputs' arrival 0.06 ns earlier left 0.075 ns
# of hold on SRAM inputs (R31, R33), and a setup margin of 0.42 ns took
# the flow's own setup to -0.093 ns (R34).
set eco_shift_hold 1
set eco_hold_keeps_setup 1

# Antenna repair after global routing keeps a margin on the kit's ratios.
set antenna_ratio_margin 30

# Detailed routing starts from a global route with at most this much
# overflow against the adjusted capacity. What is left sits in single
# gcells at blockage edges (the capture fence, the SRAM channel mouths and
# the south tile row's corner), where the layers still have free tracks.
set route_overflow_limit 40

# Decaps take the free rows before detailed routing. With fill cells alone
# the top's Activ stood at 32.95% of the die, under the kit's 35%, and
# decap_8 holds more Activ than fill_8 over the same row length. The
# smallest fill cells take the gaps narrower than a decap.
set route_decap_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
