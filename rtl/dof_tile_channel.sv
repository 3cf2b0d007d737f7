// Weighted sum of one color channel over the tile's taps, E8 to E10.
//
// Each tap's 10-bit color is Booth recoded into six radix-4 digits, and each
// digit selects a partial product of the tap's 13-bit weight. The partial
// products of all taps form one dot diagram that dof_csa_sum reduces and adds.
// The sign extension constants of the rows are summed here at elaboration and
// added by the final adder.
module dof_tile_channel #(
  parameter int TAPS = dof_pkg::TAPS_PER_TILE,
  parameter int WIDTH = dof_pkg::TILE_SUM_BITS,
  parameter int EARLY_HEIGHT = 6,
  localparam int WEIGHT_BITS = 13,
  localparam int COLOR_BITS = 10
) (
  input  logic                        clk_e8,
  input  logic                        clk_e9,
  input  logic                        clk_e10,
  input  logic [TAPS*WEIGHT_BITS-1:0] weights,
  input  logic [TAPS*COLOR_BITS-1:0]  colors,
  output logic [WIDTH-1:0]            e10_sum
);

  // Rows of the signed digits, and the top digit's row. The two zero bits
  // above the color ("Design of a Parallel Multiplier for a 16-bit Fixed-Point
  // DSP", section 2, unsigned multiplier) make the sixth digit equal to the
  // color's top bit, so its row is the weight or zero and needs no encoder,
  // sign or correction.
  localparam int SIGNED_DIGITS = COLOR_BITS / 2;
  localparam int ROW_BITS = WEIGHT_BITS + 2;
  localparam int TOP_COLUMN = 2 * SIGNED_DIGITS;
  localparam int TOP_BITS = WEIGHT_BITS - 1;

  // dot diagram of one tap: rows, then the negative bits
  function automatic int row_slot(int digit, int column);
    int slot;
    slot = 0;
    for (int d = 0; d < digit; d++) begin
      if (column >= 2 * d && column < 2 * d + ROW_BITS) begin
        slot++;
      end
    end
    return slot;
  endfunction

  function automatic int top_slot(int column);
    return row_slot(SIGNED_DIGITS, column);
  endfunction

  function automatic int negative_slot(int column);
    int slot;
    slot = top_slot(column);
    if (column >= TOP_COLUMN && column < TOP_COLUMN + TOP_BITS) begin
      slot++;
    end
    return slot;
  endfunction

  function automatic int tap_height(int column);
    int height;
    height = negative_slot(column);
    if (column % 2 == 0 && column < TOP_COLUMN) begin
      height++;
    end
    return height;
  endfunction

  function automatic logic [8*WIDTH-1:0] channel_heights();
    logic [8*WIDTH-1:0] heights;
    for (int c = 0; c < WIDTH; c++) begin
      heights[8*c +: 8] = 8'(TAPS * tap_height(c));
    end
    return heights;
  endfunction

  // taps are placed one after the other inside each column
  function automatic int dot_index(int tap_number, int column, int slot);
    int index;
    index = 0;
    for (int c = 0; c < column; c++) begin
      index += TAPS * tap_height(c);
    end
    return index + tap_number * tap_height(column) + slot;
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

  localparam logic [8*WIDTH-1:0] HEIGHTS = channel_heights();
  localparam int DOTS = dot_index(0, WIDTH, 0);

  logic [DOTS-1:0] dots;

  // Partial products. Digit d's row enters at column 2d, so each product is
  // the sum of its shifted partial products, the shift-and-add form of "A
  // Variable-Radix Booth Algorithm with Dynamic Acceleration of Floating-Point
  // Multiplication" (section 1) with one radix-4 digit a row.
  for (genvar t = 0; t < TAPS; t++) begin : tap
    logic [WEIGHT_BITS-1:0] weight;
    logic [COLOR_BITS-1:0]  color;
    logic [COLOR_BITS:0]    multiplier;

    assign weight = weights[t*WEIGHT_BITS +: WEIGHT_BITS];
    assign color = colors[t*COLOR_BITS +: COLOR_BITS];
    assign multiplier = {color, 1'b0};

    for (genvar d = 0; d < SIGNED_DIGITS; d++) begin : digit
      logic                negative;
      logic                one;
      logic                two;
      logic [ROW_BITS-1:0] row;

      dof_booth_encoder u_encoder (
        .bits     (multiplier[2*d +: 3]),
        .negative (negative),
        .one      (one),
        .two      (two)
      );

      dof_booth_partial_product #(
        .WIDTH (WEIGHT_BITS)
      ) u_partial_product (
        .multiplicand (weight),
        .negative     (negative),
        .one          (one),
        .two          (two),
        .row          (row)
      );

      for (genvar k = 0; k < ROW_BITS; k++) begin : row_dot
        if (d == SIGNED_DIGITS - 1 && k == ROW_BITS - 1) begin : merged
          // The last signed row's inverted sign is the complement of the
          // color's top bit, and shares its column with the top digit's
          // highest bit. Only one of the two can be set, so one dot holds both.
          assign dots[dot_index(t, 2*d + k, row_slot(d, 2*d + k))] = row[k] | (weight[WEIGHT_BITS-1] & color[COLOR_BITS-1]);
        end else begin : plain
          assign dots[dot_index(t, 2*d + k, row_slot(d, 2*d + k))] = row[k];
        end
      end

      // completes the two's complement of a negative row
      assign dots[dot_index(t, 2*d, negative_slot(2*d))] = negative;
    end

    for (genvar k = 0; k < TOP_BITS; k++) begin : top_dot
      assign dots[dot_index(t, TOP_COLUMN + k, top_slot(TOP_COLUMN + k))] = weight[k] & color[COLOR_BITS-1];
    end
  end

  // carry-save tree and final adder
  dof_csa_sum #(
    .WIDTH        (WIDTH),
    .HEIGHTS      (HEIGHTS),
    .EARLY_HEIGHT (EARLY_HEIGHT),
    .OFFSET       (sign_offset())
  ) u_sum (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .dots    (dots),
    .e10_sum (e10_sum)
  );

endmodule
