// Reduction: six tile sums and the center term, per channel and for the weight.
// At E11 a carry-save tree takes the seven rows of each total down to a sum and a carry row,
// and at E12 a carry-propagate adder gives the total. The center row enters at the last level
// of the tree, and both stages load only for beats with valid and blur.
module dof_reduce
  import dof_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [NUM_TILES*SUM_BITS-1:0]  tile_sums,
  input  logic [68:0]                    center_product,
  input  logic [12:0]                    center_weight,
  input  logic                           center_valid,
  output logic [28:0]                    total_r,
  output logic [28:0]                    total_g,
  output logic [28:0]                    total_b,
  output logic [18:0]                    total_weight,
  output logic                           total_valid
);

  localparam int TOTAL_BITS = 29;
  localparam int WEIGHT_BITS = 19;
  localparam int ROW_BITS = TILE_SUM_BITS + 2;
  localparam int WEIGHT_ROW_BITS = TILE_WEIGHT_BITS + 2;

  typedef logic [TOTAL_BITS-1:0] row_t;

  typedef struct packed {
    row_t carry;
    row_t sum;
  } rows_t;

  // one level of 3:2 counters
  function automatic rows_t add3(input row_t a, input row_t b, input row_t c);
    rows_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // six tile rows and the center row down to two in four levels
  function automatic rows_t reduce_rows(input row_t tile [NUM_TILES], input row_t center);
    rows_t level1 [2];
    rows_t level2;
    rows_t level3;
    level1[0] = add3(tile[0], tile[1], tile[2]);
    level1[1] = add3(tile[3], tile[4], tile[5]);
    level2 = add3(level1[0].sum, level1[0].carry, level1[1].sum);
    level3 = add3(level2.sum, level2.carry, level1[1].carry);
    return add3(level3.sum, level3.carry, center);
  endfunction

  // tile fields
  row_t tile_r [NUM_TILES];
  row_t tile_g [NUM_TILES];
  row_t tile_b [NUM_TILES];
  row_t tile_weight [NUM_TILES];

  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      tile_r[k] = row_t'(tile_sums[SUM_BITS*k +: TILE_SUM_BITS]);
      tile_g[k] = row_t'(tile_sums[SUM_BITS*k+TILE_SUM_BITS +: TILE_SUM_BITS]);
      tile_b[k] = row_t'(tile_sums[SUM_BITS*k+2*TILE_SUM_BITS +: TILE_SUM_BITS]);
      tile_weight[k] = row_t'(tile_sums[SUM_BITS*k+3*TILE_SUM_BITS +: TILE_WEIGHT_BITS]);
    end
  end

  rows_t rows_r;
  rows_t rows_g;
  rows_t rows_b;
  rows_t rows_weight;

  assign rows_r = reduce_rows(tile_r, row_t'(center_product[22:0]));
  assign rows_g = reduce_rows(tile_g, row_t'(center_product[45:23]));
  assign rows_b = reduce_rows(tile_b, row_t'(center_product[68:46]));
  assign rows_weight = reduce_rows(tile_weight, row_t'(center_weight));

  // valid and blur through E11 and E12
  logic valid_e11;
  logic valid_e12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e11 <= 1'b0;
      valid_e12 <= 1'b0;
    end else begin
      valid_e11 <= center_valid;
      valid_e12 <= valid_e11;
    end
  end

  // stage clocks
  logic gclk_e11;
  logic gclk_e12;

  dof_clock_gate u_gate_e11 (.clk(clk), .enable(center_valid), .scan_en(scan_en), .gclk(gclk_e11));
  dof_clock_gate u_gate_e12 (.clk(clk), .enable(valid_e11), .scan_en(scan_en), .gclk(gclk_e12));

  // E11 carry-save rows
  // The two rows of six tile sums and the center term stay below bit TILE_SUM_BITS + 2 (the
  // final carry comes out of the E12 adder), and carry bit 0 is always 0. Those bits would be
  // constant flops, so they are not registered.
  logic [ROW_BITS-1:0]        sum_e11 [3];
  logic [ROW_BITS-1:1]        carry_e11 [3];
  logic [WEIGHT_ROW_BITS-1:0] weight_sum_e11;
  logic [WEIGHT_ROW_BITS-1:1] weight_carry_e11;

  always_ff @(posedge gclk_e11) begin
    sum_e11[0] <= rows_r.sum[ROW_BITS-1:0];
    sum_e11[1] <= rows_g.sum[ROW_BITS-1:0];
    sum_e11[2] <= rows_b.sum[ROW_BITS-1:0];
    carry_e11[0] <= rows_r.carry[ROW_BITS-1:1];
    carry_e11[1] <= rows_g.carry[ROW_BITS-1:1];
    carry_e11[2] <= rows_b.carry[ROW_BITS-1:1];
    weight_sum_e11 <= rows_weight.sum[WEIGHT_ROW_BITS-1:0];
    weight_carry_e11 <= rows_weight.carry[WEIGHT_ROW_BITS-1:1];
  end

  // E12 totals
  row_t                   total_e12 [3];
  logic [WEIGHT_BITS-1:0] total_weight_e12;

  always_ff @(posedge gclk_e12) begin
    for (int c = 0; c < 3; c++) begin
      total_e12[c] <= row_t'(sum_e11[c]) + row_t'({carry_e11[c], 1'b0});
    end
    total_weight_e12 <= WEIGHT_BITS'(weight_sum_e11) + WEIGHT_BITS'({weight_carry_e11, 1'b0});
  end

  assign total_r = total_e12[0];
  assign total_g = total_e12[1];
  assign total_b = total_e12[2];
  assign total_weight = total_weight_e12;
  assign total_valid = valid_e12;

endmodule
