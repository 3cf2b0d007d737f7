// Weighted sum of one color channel over the tile's taps, E8 to E10.
//
// Each tap's 10-bit color is Booth recoded into six radix-4 digits, and each
// digit selects a partial product of the tap's 13-bit weight. Every partial
// product becomes a row of the full sum width at its digit's column, and
// dof_csa_sum adds the rows of all taps together with the sign extension
// constant.
module dof_tile_channel #(
  parameter int TAPS = dof_pkg::TAPS_PER_TILE,
  parameter int WIDTH = dof_pkg::TILE_SUM_BITS,
  parameter int EARLY_LEVELS = 6,
  localparam int WEIGHT_BITS = 13,
  localparam int COLOR_BITS = 10
) (
  input  logic                        clk_e8,
  input  logic                        clk_e9,
  input  logic                        clk_e10,
  input  logic [TAPS*WEIGHT_BITS-1:0] weights,
  input  logic [TAPS*COLOR_BITS-1:0]  colors,
  output logic [WIDTH-1:0]            sum_e10
);

  // Signed digits and the top digit. The two zero bits above the color
  // ("Design of a Parallel Multiplier for a 16-bit Fixed-Point DSP", section
  // 2, unsigned multiplier) make the sixth digit equal to the color's top bit,
  // so its row is the weight or zero and needs no encoder, sign or correction.
  localparam int SIGNED_DIGITS = COLOR_BITS / 2;
  localparam int DIGITS = SIGNED_DIGITS + 1;
  localparam int ROW_BITS = WEIGHT_BITS + 2;
  localparam int TOP_COLUMN = 2 * SIGNED_DIGITS;
  localparam int TOP_BITS = WEIGHT_BITS - 1;
  localparam int ROWS = DIGITS * TAPS;

  // Bits that a tap's row of each digit can set. Digit d's row starts at
  // column 2d and also carries the negative bit of digit d - 1, which belongs
  // two columns lower.
  function automatic logic [WIDTH-1:0] digit_live(int digit);
    logic [WIDTH-1:0] live;
    if (digit < SIGNED_DIGITS) begin
      live = WIDTH'((1 << ROW_BITS) - 1) << (2 * digit);
    end else begin
      live = WIDTH'((1 << TOP_BITS) - 1) << TOP_COLUMN;
    end
    if (digit > 0) begin
      live |= WIDTH'(1) << (2 * digit - 2);
    end
    return live;
  endfunction

  // Rows go in digit order, so that most counters of the first level take
  // three rows of the same column and few half adders are left at row ends.
  function automatic logic [ROWS*WIDTH-1:0] row_live();
    logic [ROWS*WIDTH-1:0] live;
    for (int d = 0; d < DIGITS; d++) begin
      for (int t = 0; t < TAPS; t++) begin
        live[(d*TAPS+t)*WIDTH +: WIDTH] = digit_live(d);
      end
    end
    return live;
  endfunction

  // -2^(ROW_BITS-1) for every signed row, at the row's column
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int t = 0; t < TAPS; t++) begin
      for (int d = 0; d < SIGNED_DIGITS; d++) begin
        offset -= WIDTH'(1) << (2 * d + ROW_BITS - 1);
      end
    end
    return offset;
  endfunction

  logic [ROWS*WIDTH-1:0] rows;

  // Partial products. Each product is the sum of its rows shifted by two
  // columns a digit, the shift-and-add form of "A Variable-Radix Booth
  // Algorithm with Dynamic Acceleration of Floating-Point Multiplication"
  // (section 1) with one radix-4 digit a row.
  for (genvar t = 0; t < TAPS; t++) begin : tap
    logic [WEIGHT_BITS-1:0]   weight;
    logic [COLOR_BITS-1:0]    color;
    logic [COLOR_BITS:0]      multiplier;
    logic [SIGNED_DIGITS-1:0] negatives;
    logic [TOP_BITS-1:0]      top_product;

    assign weight = weights[t*WEIGHT_BITS +: WEIGHT_BITS];
    assign color = colors[t*COLOR_BITS +: COLOR_BITS];
    assign multiplier = {color, 1'b0};

    for (genvar d = 0; d < SIGNED_DIGITS; d++) begin : digit
      logic                one;
      logic                two;
      logic [ROW_BITS-1:0] product;
      logic [ROW_BITS-1:0] row;

      dof_booth_encoder u_encoder (
        .bits     (multiplier[2*d +: 3]),
        .negative (negatives[d]),
        .one      (one),
        .two      (two)
      );

      dof_booth_partial_product #(
        .WIDTH (WEIGHT_BITS)
      ) u_partial_product (
        .multiplicand (weight),
        .negative     (negatives[d]),
        .one          (one),
        .two          (two),
        .row          (product)
      );

      if (d == SIGNED_DIGITS - 1) begin : merged
        // The last signed row's inverted sign is the complement of the color's
        // top bit and shares its column with the top row's highest bit. Only
        // one of the two can be set, so one bit carries both.
        assign row = {product[ROW_BITS-1] | (weight[WEIGHT_BITS-1] & color[COLOR_BITS-1]), product[ROW_BITS-2:0]};
      end else begin : plain
        assign row = product;
      end

      if (d == 0) begin : lowest
        assign rows[t*WIDTH +: WIDTH] = WIDTH'(row);
      end else begin : shifted
        assign rows[(d*TAPS+t)*WIDTH +: WIDTH] = (WIDTH'(row) << (2 * d)) | (WIDTH'(negatives[d-1]) << (2 * d - 2));
      end
    end

    // top digit
    assign top_product = weight[TOP_BITS-1:0] & {TOP_BITS{color[COLOR_BITS-1]}};
    assign rows[(SIGNED_DIGITS*TAPS+t)*WIDTH +: WIDTH] = (WIDTH'(top_product) << TOP_COLUMN)
                                                       | (WIDTH'(negatives[SIGNED_DIGITS-1]) << (TOP_COLUMN - 2));
  end

  // carry-save tree and final adder
  dof_csa_sum #(
    .WIDTH        (WIDTH),
    .ROWS         (ROWS),
    .LIVE         (row_live()),
    .EARLY_LEVELS (EARLY_LEVELS),
    .OFFSET       (sign_offset())
  ) u_sum (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .rows    (rows),
    .sum_e10 (sum_e10)
  );

endmodule
