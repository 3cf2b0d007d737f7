# dof_tile: the arithmetic tile, hardened once and placed six times

set design dof_tile
set thread_count 4

# synthesis
set rtl_files [concat \
  rtl/dof_pkg.sv rtl/dof_clock_gate.sv \
  [lsort [glob rtl/dof_tile*.sv]] \
  [lsort [glob -nocomplain rtl/dof_booth*.sv rtl/dof_csa*.sv]]]
set blackboxes {}
set macro_cells {}
set sdc_func constraints/dof_tile.func.sdc
set sdc_shift constraints/dof_tile.shift.sdc
set sdc_capture constraints/dof_tile.capture.sdc
set synth_late_derate 1.10

# floorplan
set core_utilization 0.58
set growth 0.10
set aspect_ratio [expr {650.0 / 700.0}]
# Core frozen with the RTL, at the first outline's aspect in whole sites and
# rows. The routed tile's 246,700 um2 of cells at 58% would need a die of
# about 441,800 um2, over the bound of 440,000, so the core takes the one row of
# rounding that the bound leaves.
set frozen_core {673.44 627.48}
set core_margin_x 4.80
set core_margin_y 7.56
set pin_layer Metal2
# tap words west to east, from scripts/tile_pin_order.py
set tap_slot_order {1 0 2 3 5 4}

# The tile routes signals up to Metal4. Metal1 is left to the cells' own pins
# and the rails.
set signal_layers Metal2-Metal4
set clock_layers Metal3-Metal4

# Power grid: rails on Metal1, upright straps on Metal4 and level straps on
# Metal5, which are the supply pins. The top crosses them with TopMetal1.
set pdn_pin_layers {Metal5}
set pdn_rail_width 0.44
set pdn_straps {
  {Metal4 2.20 37.44 9.36}
  {Metal5 2.20 37.80 9.45}
}

# scan
set scan_enable_port scan_en
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
}
set scan_chain_limit 1000

# placement
set place_density 0.66

# Spares: 14 groups of 16 cells, 1.5% of the tile's 15,200 logic cells. The
# E5 control and the sum registers are the likeliest places of a fix.
set spare_units {
  {e5_control 2 {valid_e* u_gate_e* tile_index_e5*}}
  {sum_registers 4 {*.sum_e10*}}
}
set spare_spread 8

# a diode at each data input, stated in the abstract
set port_diodes 1
set abstract_source final

# The tile keeps release 1.4's layout with fill (T16), so its placement and
# repairs keep the wire values that made it. Its extraction and views take
# the kit's vias and the sign-off's corner scales like the top's.
set estimate_wire_values platform
