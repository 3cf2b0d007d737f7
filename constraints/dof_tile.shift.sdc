# dof_tile, mode shift

# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift: every clock gate is open and every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

# ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains: the top's own scan ports take 16.0 ns, and the wire from its
# south edge to a tile adds up to 1.2 ns, so the tile leaves the top 20.0 ns.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# band ports keep their func budgets
set band_inputs [get_ports {tap_valid tap_data[*] tile_index[*]}]
set_input_delay {*}$outside -max 4.0 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_input_delay {*}$outside -max 4.5 [get_ports {center_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {center_data[*]}]
set_input_delay {*}$outside -max 5.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 4.8 [get_ports tap_blur]
set_input_delay {*}$outside -min 0.0 [get_ports tap_blur]
set_output_delay {*}$outside -max 4.8 [get_ports {sum_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sum_data[*]}]
