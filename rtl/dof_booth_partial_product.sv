// Booth partial product of one digit, with its sign bit inverted
module dof_booth_partial_product #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] multiplicand,
  input  logic             negative,
  input  logic             one,
  input  logic             two,
  output logic [WIDTH+1:0] row
);

  logic [WIDTH+1:0] magnitude;
  logic [WIDTH+1:0] ones_complement;

  // Partial product generator of "Design of a Parallel Multiplier for a 16-bit
  // Fixed-Point DSP", section 3.2: select the multiplicand or its double, and
  // invert it for a negative digit. The row is a two's complement number of
  // WIDTH + 2 bits once the digit's negative bit is added at its lowest
  // column, which the caller does.
  assign magnitude = ({2'b00, multiplicand} & {(WIDTH + 2){one}})
                   | ({1'b0, multiplicand, 1'b0} & {(WIDTH + 2){two}});
  assign ones_complement = magnitude ^ {(WIDTH + 2){negative}};

  // Sign extension (same section): we send the inverted sign bit and leave a
  // constant of -2^(WIDTH+1) a row to the caller, instead of extending each
  // row to the full sum width.
  assign row = {~ones_complement[WIDTH+1], ones_complement[WIDTH:0]};

endmodule
