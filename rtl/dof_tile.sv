// Arithmetic tile: weights its taps and sums w * R, w * G, w * B and w over
// them, from the tap registers at E5 to the sum registers at E10.
//
// Each tap gets its effective radius and coverage at E6 and its weight at E7.
// Each channel forms Booth partial products of the weights and its colors and
// adds them in its own carry-save tree over E8 and E9, and the weights have a
// tree of their own. Every stage is clocked only in beats with valid and blur,
// so the sum registers hold the last computed beat otherwise, and a tap's
// colors only where its coverage is not zero.
module dof_tile (
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 tap_valid,
  input  logic                                                 tap_blur,
  input  logic [dof_pkg::TAPS_PER_TILE*dof_pkg::WORD_BITS-1:0] tap_data,
  input  logic [15:0]                                          center_data,
  input  logic [2:0]                                           tile_index,
  output logic [dof_pkg::SUM_BITS-1:0]                         sum_data,
  input  logic                                                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                                           scan_out
);

  localparam int TAPS = dof_pkg::TAPS_PER_TILE;
  localparam int WORD_BITS = dof_pkg::WORD_BITS;
  localparam int SUM_WIDTH = dof_pkg::TILE_SUM_BITS;
  localparam int WEIGHT_WIDTH = dof_pkg::TILE_WEIGHT_BITS;
  localparam int WEIGHT_BITS = 13;
  localparam int COLOR_BITS = 10;

  // bits that the weight rows can set
  localparam logic [TAPS*WEIGHT_WIDTH-1:0] WEIGHT_LIVE = {TAPS{WEIGHT_WIDTH'((1 << WEIGHT_BITS) - 1)}};

  logic                            clk_e5;
  logic                            clk_e6;
  logic                            clk_e7;
  logic                            clk_e8;
  logic                            clk_e9;
  logic                            clk_e10;
  logic                            valid_e5;
  logic                            valid_e6;
  logic                            valid_e7;
  logic                            valid_e8;
  logic                            valid_e9;
  logic                            fresh;
  logic                            first_e5;
  logic                            first_e6;
  logic [TAPS*WORD_BITS-1:0]       taps_e5;
  logic [15:0]                     center_e5;
  logic [2:0]                      tile_index_e5;
  logic [TAPS*WEIGHT_BITS-1:0]     weights;
  logic [TAPS*COLOR_BITS-1:0]      reds;
  logic [TAPS*COLOR_BITS-1:0]      greens;
  logic [TAPS*COLOR_BITS-1:0]      blues;
  logic [TAPS*WEIGHT_WIDTH-1:0]    weight_rows;
  logic [SUM_WIDTH-1:0]            red_e10;
  logic [SUM_WIDTH-1:0]            green_e10;
  logic [SUM_WIDTH-1:0]            blue_e10;
  logic [WEIGHT_WIDTH-1:0]         weight_e10;

  // stage clocks
  dof_clock_gate u_gate_e5 (
    .clk     (clk),
    .enable  (tap_valid & tap_blur),
    .scan_en (scan_en),
    .gclk    (clk_e5)
  );

  dof_clock_gate u_gate_e6 (
    .clk     (clk),
    .enable  (valid_e5),
    .scan_en (scan_en),
    .gclk    (clk_e6)
  );

  dof_clock_gate u_gate_e7 (
    .clk     (clk),
    .enable  (valid_e6),
    .scan_en (scan_en),
    .gclk    (clk_e7)
  );

  dof_clock_gate u_gate_e8 (
    .clk     (clk),
    .enable  (valid_e7),
    .scan_en (scan_en),
    .gclk    (clk_e8)
  );

  dof_clock_gate u_gate_e9 (
    .clk     (clk),
    .enable  (valid_e8),
    .scan_en (scan_en),
    .gclk    (clk_e9)
  );

  dof_clock_gate u_gate_e10 (
    .clk     (clk),
    .enable  (valid_e9),
    .scan_en (scan_en),
    .gclk    (clk_e10)
  );

  // beats with valid and blur
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
    end else begin
      valid_e5 <= tap_valid & tap_blur;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
      valid_e9 <= valid_e8;
    end
  end

  // the first blurred beat after reset, which loads every tap's colors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      first_e5 <= 1'b0;
      first_e6 <= 1'b0;
    end else begin
      if (tap_valid & tap_blur) begin
        fresh <= 1'b0;
      end
      first_e5 <= fresh & tap_valid & tap_blur;
      first_e6 <= first_e5;
    end
  end

  // E5: inputs
  always_ff @(posedge clk_e5) begin
    taps_e5 <= tap_data;
    center_e5 <= center_data;
    tile_index_e5 <= tile_index;
  end

  // E6 and E7: per tap
  for (genvar s = 0; s < TAPS; s++) begin : tap
    logic [5:0]                distance;
    logic [WEIGHT_BITS-1:0]    weight_e7;
    logic [3*COLOR_BITS-1:0]   color_e7;

    // distance code of the slot at this tile's position
    always_comb begin
      distance = 6'd0;
      for (int k = 0; k < dof_pkg::NUM_TILES; k++) begin
        if (tile_index_e5 == 3'(k)) begin
          distance = dof_pkg::TAP_DISTANCE[k*TAPS + s];
        end
      end
    end

    dof_tile_tap u_tap (
      .clk       (clk),
      .clk_e6    (clk_e6),
      .clk_e7    (clk_e7),
      .valid_e5  (valid_e5),
      .valid_e6  (valid_e6),
      .first_e5  (first_e5),
      .first_e6  (first_e6),
      .scan_en   (scan_en),
      .word_e5   (taps_e5[s*WORD_BITS +: WORD_BITS]),
      .center_e5 (center_e5),
      .distance  (distance),
      .weight_e7 (weight_e7),
      .color_e7  (color_e7)
    );

    assign weights[s*WEIGHT_BITS +: WEIGHT_BITS] = weight_e7;
    assign reds[s*COLOR_BITS +: COLOR_BITS] = color_e7[COLOR_BITS-1:0];
    assign greens[s*COLOR_BITS +: COLOR_BITS] = color_e7[2*COLOR_BITS-1:COLOR_BITS];
    assign blues[s*COLOR_BITS +: COLOR_BITS] = color_e7[3*COLOR_BITS-1:2*COLOR_BITS];
    assign weight_rows[s*WEIGHT_WIDTH +: WEIGHT_WIDTH] = WEIGHT_WIDTH'(weight_e7);
  end

  // E8 to E10: products and sums
  dof_tile_channel u_red (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .weights (weights),
    .colors  (reds),
    .sum_e10 (red_e10)
  );

  dof_tile_channel u_green (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .weights (weights),
    .colors  (greens),
    .sum_e10 (green_e10)
  );

  dof_tile_channel u_blue (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .weights (weights),
    .colors  (blues),
    .sum_e10 (blue_e10)
  );

  dof_csa_sum #(
    .WIDTH        (WEIGHT_WIDTH),
    .ROWS         (TAPS),
    .LIVE         (WEIGHT_LIVE),
    .EARLY_LEVELS (2)
  ) u_weight (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .rows    (weight_rows),
    .sum_e10 (weight_e10)
  );

  assign sum_data = {weight_e10, blue_e10, green_e10, red_e10};

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
