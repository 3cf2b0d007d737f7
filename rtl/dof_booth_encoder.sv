// Radix-4 modified Booth encoder of one multiplier digit
module dof_booth_encoder (
  input  logic [2:0] bits,
  output logic       negative,
  output logic       one,
  output logic       two
);

  // Encoder of "Design of a Parallel Multiplier for a 16-bit Fixed-Point DSP",
  // section 3.1: bits holds b(2n+1), b(2n) and b(2n-1) of the multiplier, and
  // the digit -2 b(2n+1) + b(2n) + b(2n-1) is one of 0, +-1 and +-2. The code
  // 111 comes out as a negative zero, which the partial product generator
  // turns into all ones plus a carry-in of one.
  assign negative = bits[2];
  assign one = bits[1] ^ bits[0];
  assign two = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);

endmodule
