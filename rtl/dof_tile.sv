// Arithmetic tile: weights its taps and sums w * R, w * G, w * B and w over
// them, from the tap registers at E5 to the sum registers at E10.
//
// Each tap gets its effective radius and coverage at E6 and its weight at E7.
// The three products per tap are Booth partial products of the weight, and
// each channel and the weight go through their own carry-save tree (E8, E9)
// and final adder (E10). Every stage is clocked only in beats with valid and
// blur, so the sum registers hold the last computed beat otherwise.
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

  // dot diagram of the weight sum: one row per tap
  function automatic logic [8*WEIGHT_WIDTH-1:0] weight_heights();
    logic [8*WEIGHT_WIDTH-1:0] heights;
    heights = '0;
    for (int c = 0; c < WEIGHT_BITS; c++) begin
      heights[8*c +: 8] = 8'(TAPS);
    end
    return heights;
  endfunction

  logic                            clk_e5;
  logic                            clk_e6;
  logic                            clk_e7;
  logic                            clk_e8;
  logic                            clk_e9;
  logic                            clk_e10;
  logic                            e5_valid;
  logic                            e6_valid;
  logic                            e7_valid;
  logic                            e8_valid;
  logic                            e9_valid;
  logic [TAPS*WORD_BITS-1:0]       e5_taps;
  logic [15:0]                     e5_center;
  logic [2:0]                      e5_tile_index;
  logic [TAPS*WEIGHT_BITS-1:0]     weights;
  logic [TAPS*COLOR_BITS-1:0]      reds;
  logic [TAPS*COLOR_BITS-1:0]      greens;
  logic [TAPS*COLOR_BITS-1:0]      blues;
  logic [TAPS*WEIGHT_BITS-1:0]     weight_dots;
  logic [SUM_WIDTH-1:0]            e10_red;
  logic [SUM_WIDTH-1:0]            e10_green;
  logic [SUM_WIDTH-1:0]            e10_blue;
  logic [WEIGHT_WIDTH-1:0]         e10_weight;

  // stage clocks
  dof_clock_gate u_gate_e5 (
    .clk     (clk),
    .enable  (tap_valid & tap_blur),
    .scan_en (scan_en),
    .gclk    (clk_e5)
  );

  dof_clock_gate u_gate_e6 (
    .clk     (clk),
    .enable  (e5_valid),
    .scan_en (scan_en),
    .gclk    (clk_e6)
  );

  dof_clock_gate u_gate_e7 (
    .clk     (clk),
    .enable  (e6_valid),
    .scan_en (scan_en),
    .gclk    (clk_e7)
  );

  dof_clock_gate u_gate_e8 (
    .clk     (clk),
    .enable  (e7_valid),
    .scan_en (scan_en),
    .gclk    (clk_e8)
  );

  dof_clock_gate u_gate_e9 (
    .clk     (clk),
    .enable  (e8_valid),
    .scan_en (scan_en),
    .gclk    (clk_e9)
  );

  dof_clock_gate u_gate_e10 (
    .clk     (clk),
    .enable  (e9_valid),
    .scan_en (scan_en),
    .gclk    (clk_e10)
  );

  // beats with valid and blur
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
      e6_valid <= 1'b0;
      e7_valid <= 1'b0;
      e8_valid <= 1'b0;
      e9_valid <= 1'b0;
    end else begin
      e5_valid <= tap_valid & tap_blur;
      e6_valid <= e5_valid;
      e7_valid <= e6_valid;
      e8_valid <= e7_valid;
      e9_valid <= e8_valid;
    end
  end

  // E5: inputs
  always_ff @(posedge clk_e5) begin
    e5_taps <= tap_data;
    e5_center <= center_data;
    e5_tile_index <= tile_index;
  end

  // E6 and E7: per tap
  for (genvar s = 0; s < TAPS; s++) begin : tap
    logic [5:0]                distance;
    logic [WEIGHT_BITS-1:0]    e7_weight;
    logic [3*COLOR_BITS-1:0]   e7_color;

    // distance code of the slot at this tile's position
    always_comb begin
      distance = 6'd0;
      for (int k = 0; k < dof_pkg::NUM_TILES; k++) begin
        if (e5_tile_index == 3'(k)) begin
          distance = dof_pkg::TAP_DISTANCE[k*TAPS + s];
        end
      end
    end

    dof_tile_tap u_tap (
      .clk_e6    (clk_e6),
      .clk_e7    (clk_e7),
      .e5_word   (e5_taps[s*WORD_BITS +: WORD_BITS]),
      .e5_center (e5_center),
      .distance  (distance),
      .e7_weight (e7_weight),
      .e7_color  (e7_color)
    );

    assign weights[s*WEIGHT_BITS +: WEIGHT_BITS] = e7_weight;
    assign reds[s*COLOR_BITS +: COLOR_BITS] = e7_color[COLOR_BITS-1:0];
    assign greens[s*COLOR_BITS +: COLOR_BITS] = e7_color[2*COLOR_BITS-1:COLOR_BITS];
    assign blues[s*COLOR_BITS +: COLOR_BITS] = e7_color[3*COLOR_BITS-1:2*COLOR_BITS];

    for (genvar c = 0; c < WEIGHT_BITS; c++) begin : weight_dot
      assign weight_dots[c*TAPS + s] = e7_weight[c];
    end
  end

  // E8 to E10: products and sums
  dof_tile_channel u_red (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .weights (weights),
    .colors  (reds),
    .e10_sum (e10_red)
  );

  dof_tile_channel u_green (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .weights (weights),
    .colors  (greens),
    .e10_sum (e10_green)
  );

  dof_tile_channel u_blue (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .weights (weights),
    .colors  (blues),
    .e10_sum (e10_blue)
  );

  dof_csa_sum #(
    .WIDTH        (WEIGHT_WIDTH),
    .HEIGHTS      (weight_heights()),
    .EARLY_HEIGHT (4)
  ) u_weight (
    .clk_e8  (clk_e8),
    .clk_e9  (clk_e9),
    .clk_e10 (clk_e10),
    .dots    (weight_dots),
    .e10_sum (e10_weight)
  );

  assign sum_data = {e10_weight, e10_blue, e10_green, e10_red};

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

endmodule
