// 3:2 counter (full adder) of the carry-save trees
module dof_csa_counter (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic sum,
  output logic carry
);

  logic propagate;

  assign propagate = a ^ b;
  assign sum = propagate ^ c;
  assign carry = (a & b) | (propagate & c);

endmodule
