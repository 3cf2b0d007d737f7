# The core's settings_held flop loses its reset, so s_axis_tready is unknown
# until the first settings copy arrives after rst_n.
# expect: s_axis_tready is x
# expect: RESET STATE FAIL
/\\u_settings_rx\.settings_held\$_DFF/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
