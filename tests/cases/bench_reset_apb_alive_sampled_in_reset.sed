# file: rtl/dof_apb.sv
# run: +test=reset_apb +seed=4
# The first stage of the core_alive synchronizer keeps sampling under
# presetn, so an rst_n that falls between pclk edges 2 and 3 after presetn
# rises still counts as a rise, and one more resend keeps busy at 1.
# expect: ERROR at .* \(reset_apb\): presetn, rst_n from .* busy reads 1 at pclk edge .* \(edge (9|10|11) after rst_n\), expected 0
# expect: BENCH FAIL
/dof_sync u_core_alive_sync (/,/);/c\
  logic core_alive_stage1;\
\
  always_ff @(posedge pclk) core_alive_stage1 <= core_alive;\
\
  always_ff @(posedge pclk or negedge presetn) begin\
    if (!presetn) core_alive_sync <= 1'b0;\
    else core_alive_sync <= core_alive_stage1;\
  end
