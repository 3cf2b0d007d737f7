# file: sylhet_dof.func.slow.sdc
# part: sdc
# expect: sylhet_dof.func.slow.sdc: 'set_input_delay \{\*\}\$core_side -max 4.8 .*' is not a plain command
0,/^set_input_delay -clock clk -max [0-9.]* /s//set_input_delay {*}$core_side -max 4.8 /
