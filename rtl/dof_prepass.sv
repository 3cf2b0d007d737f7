// Prepass: can any tap of the window reach the center pixel
module dof_prepass
  import dof_pkg::*;
(
  input  logic [NUM_TAPS*WORD_BITS-1:0] tap_words,
  output logic                          blur
);

  // A tap can only cover the center when its own radius is within two eighths of its distance,
  // because its effective radius never exceeds its own.
  logic [NUM_TAPS-1:0] reach;

  always_comb begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      reach[t] = {1'b0, tap_words[WORD_BITS*t+40 +: 6]} + 7'd2 >= {1'b0, TAP_DISTANCE[t]};
    end
  end

  assign blur = |reach;

endmodule
