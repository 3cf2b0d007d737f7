// Divider: q = floor(2 * S / W) for the three channels side by side, restoring, from bit 10 down.
// The remainder starts as 2 * S, and for bit i it loses W << i when it is at least that large.
// Because the remainder before bit i is below W << (i + 1), a step only subtracts on a window of
// the remainder. Stages E13 to E15 take one bit by a single subtraction and the next two at once,
// by comparing with W, 2W and 3W in parallel, and E16 takes bits 1 and 0 one at a time.
module dof_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [28:0] total_r,
  input  logic [28:0] total_g,
  input  logic [28:0] total_b,
  input  logic [18:0] total_weight,
  input  logic        total_valid,
  output logic [10:0] quotient_r,
  output logic [10:0] quotient_g,
  output logic [10:0] quotient_b
);

  localparam int CHANNELS = 3;

  // one bit: {bit, new window} for a window below 2W
  function automatic logic [20:0] divide_bit(input logic [19:0] window, input logic [18:0] weight);
    logic [20:0] difference;
    difference = {1'b0, window} - {2'b00, weight};
    if (difference[20]) begin
      return {1'b0, window};
    end
    return {1'b1, difference[19:0]};
  endfunction

  // two bits: {bits, new window} for a window below 4W
  function automatic logic [22:0] divide_pair(input logic [20:0] window, input logic [18:0] weight, input logic [20:0] weight_3);
    logic [21:0] less_1;
    logic [21:0] less_2;
    logic [21:0] less_3;
    less_1 = {1'b0, window} - {3'b000, weight};
    less_2 = {1'b0, window} - {2'b00, weight, 1'b0};
    less_3 = {1'b0, window} - {1'b0, weight_3};
    if (!less_3[21]) begin
      return {2'd3, less_3[20:0]};
    end
    if (!less_2[21]) begin
      return {2'd2, less_2[20:0]};
    end
    if (!less_1[21]) begin
      return {2'd1, less_1[20:0]};
    end
    return {2'd0, window};
  endfunction

  logic [28:0] total [CHANNELS];

  assign total[0] = total_r;
  assign total[1] = total_g;
  assign total[2] = total_b;

  // valid and blur through E13 to E15
  logic valid_e13;
  logic valid_e14;
  logic valid_e15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e13 <= 1'b0;
      valid_e14 <= 1'b0;
      valid_e15 <= 1'b0;
    end else begin
      valid_e13 <= total_valid;
      valid_e14 <= valid_e13;
      valid_e15 <= valid_e14;
    end
  end

  // stage clocks
  logic gclk_e13;
  logic gclk_e14;
  logic gclk_e15;
  logic gclk_e16;

  dof_clock_gate u_gate_e13 (.clk(clk), .enable(total_valid), .scan_en(scan_en), .gclk(gclk_e13));
  dof_clock_gate u_gate_e14 (.clk(clk), .enable(valid_e13), .scan_en(scan_en), .gclk(gclk_e14));
  dof_clock_gate u_gate_e15 (.clk(clk), .enable(valid_e14), .scan_en(scan_en), .gclk(gclk_e15));
  dof_clock_gate u_gate_e16 (.clk(clk), .enable(valid_e15), .scan_en(scan_en), .gclk(gclk_e16));

  // The remainder is even until bit 0 is taken, so its registers leave out bit 0.

  // E13 bits 10 to 8
  logic [20:0] weight_triple_10;
  logic [29:0] remainder_10 [CHANNELS];
  logic [2:0]  bits_10 [CHANNELS];

  assign weight_triple_10 = {2'b00, total_weight} + {1'b0, total_weight, 1'b0};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_10[c] = {total[c], 1'b0};
      {bits_10[c][2], remainder_10[c][29:10]} = divide_bit(remainder_10[c][29:10], total_weight);
      {bits_10[c][1:0], remainder_10[c][28:8]} = divide_pair(remainder_10[c][28:8], total_weight, weight_triple_10);
    end
  end

  logic [25:0] remainder_e13 [CHANNELS];
  logic [2:0]  quotient_e13 [CHANNELS];
  logic [18:0] weight_e13;

  always_ff @(posedge gclk_e13) begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_e13[c] <= remainder_10[c][26:1];
      quotient_e13[c] <= bits_10[c];
    end
    weight_e13 <= total_weight;
  end

  // E14 bits 7 to 5
  logic [20:0] weight_triple_7;
  logic [26:0] remainder_7 [CHANNELS];
  logic [2:0]  bits_7 [CHANNELS];

  assign weight_triple_7 = {2'b00, weight_e13} + {1'b0, weight_e13, 1'b0};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_7[c] = {remainder_e13[c], 1'b0};
      {bits_7[c][2], remainder_7[c][26:7]} = divide_bit(remainder_7[c][26:7], weight_e13);
      {bits_7[c][1:0], remainder_7[c][25:5]} = divide_pair(remainder_7[c][25:5], weight_e13, weight_triple_7);
    end
  end

  logic [22:0] remainder_e14 [CHANNELS];
  logic [5:0]  quotient_e14 [CHANNELS];
  logic [18:0] weight_e14;

  always_ff @(posedge gclk_e14) begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_e14[c] <= remainder_7[c][23:1];
      quotient_e14[c] <= {quotient_e13[c], bits_7[c]};
    end
    weight_e14 <= weight_e13;
  end

  // E15 bits 4 to 2
  logic [20:0] weight_triple_4;
  logic [23:0] remainder_4 [CHANNELS];
  logic [2:0]  bits_4 [CHANNELS];

  assign weight_triple_4 = {2'b00, weight_e14} + {1'b0, weight_e14, 1'b0};

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_4[c] = {remainder_e14[c], 1'b0};
      {bits_4[c][2], remainder_4[c][23:4]} = divide_bit(remainder_4[c][23:4], weight_e14);
      {bits_4[c][1:0], remainder_4[c][22:2]} = divide_pair(remainder_4[c][22:2], weight_e14, weight_triple_4);
    end
  end

  logic [19:0] remainder_e15 [CHANNELS];
  logic [8:0]  quotient_e15 [CHANNELS];
  logic [18:0] weight_e15;

  always_ff @(posedge gclk_e15) begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_e15[c] <= remainder_4[c][20:1];
      quotient_e15[c] <= {quotient_e14[c], bits_4[c]};
    end
    weight_e15 <= weight_e14;
  end

  // E16 bits 1 and 0
  logic [20:0] remainder_1 [CHANNELS];
  logic [1:0]  bits_1 [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      remainder_1[c] = {remainder_e15[c], 1'b0};
      {bits_1[c][1], remainder_1[c][20:1]} = divide_bit(remainder_1[c][20:1], weight_e15);
      {bits_1[c][0], remainder_1[c][19:0]} = divide_bit(remainder_1[c][19:0], weight_e15);
    end
  end

  logic [10:0] quotient_e16 [CHANNELS];

  always_ff @(posedge gclk_e16) begin
    for (int c = 0; c < CHANNELS; c++) begin
      quotient_e16[c] <= {quotient_e15[c], bits_1[c]};
    end
  end

  assign quotient_r = quotient_e16[0];
  assign quotient_g = quotient_e16[1];
  assign quotient_b = quotient_e16[2];

endmodule
