# sylhet_dof repair after routing

set eco_setup_margin 0.0
set eco_hold_margin 0.03

# Antenna repair after global routing keeps a margin on the kit's ratios.
set antenna_ratio_margin 30
