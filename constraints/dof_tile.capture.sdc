# dof_tile, mode capture

# core clock at the shift rate: a capture cycle is one pulse between shifts
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan capture: scan_en is 0, so the clock gates pass only their functional
# enables and every flop takes D, as in func.
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

# ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Band ports keep their func budgets: the top's paths to and from them are
# those of func, so one budget serves every mode.
set band_inputs [get_ports {tap_valid tap_data[*] tile_index[*]}]
set_input_delay {*}$outside -max 4.0 $band_inputs
set_input_delay {*}$outside -min 0.0 $band_inputs
set_input_delay {*}$outside -max 4.5 [get_ports {center_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {center_data[*]}]
set_input_delay {*}$outside -max 4.8 [get_ports tap_blur]
set_input_delay {*}$outside -min 0.0 [get_ports tap_blur]
set_output_delay {*}$outside -max 4.8 [get_ports {sum_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sum_data[*]}]

# In capture the top's scan_mode passes its rst_n port past the reset
# synchronizer to every tile, so the tile's reset is a test input: the top's
# own 16.0 ns, and up to 5.4 ns from its south pin through the bypass to the
# farthest tile in flat timing, so 22.0 ns. Its release is timed for
# recovery and removal against clk.
set_input_delay {*}$outside -max 22.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan data: the top's own scan ports take 16.0 ns and the wire to the tile
# up to 1.2 ns, so the tile leaves the top 20.0 ns as in shift. While scan_en
# is 0 no flop takes scan_in, and scan_out is the last flop's output.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
