// 3:2 counter on whole rows (carry-save adder)
module dof_csa_counter #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] majority;

  assign propagate = a ^ b;
  assign sum = propagate ^ c;
  assign majority = (a & b) | (propagate & c);

  // the carry out of the top column is dropped, so the sum is modulo 2^WIDTH
  assign carry = majority << 1;

endmodule
