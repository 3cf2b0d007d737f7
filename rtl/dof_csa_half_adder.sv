// 2:2 counter (half adder) of the carry-save trees
module dof_csa_half_adder (
  input  logic a,
  input  logic b,
  output logic sum,
  output logic carry
);

  assign sum = a ^ b;
  assign carry = a & b;

endmodule
