// Effective radius and coverage (E6) and weight (E7) of one tap. Its colors
// are clocked only where its coverage is not zero: the weight is then zero,
// so the products don't depend on them, and the multipliers stay quiet. The
// first blurred beat after reset loads every tap's colors, because a color
// that no beat has loaded would carry X through the Booth rows of its zero
// weight in simulation.
module dof_tile_tap (
  input  logic        clk,
  input  logic        clk_e6,
  input  logic        clk_e7,
  input  logic        valid_e5,
  input  logic        valid_e6,
  input  logic        first_e5,
  input  logic        first_e6,
  input  logic        scan_en,
  input  logic [45:0] word_e5,
  input  logic [15:0] center_e5,
  input  logic [5:0]  distance,
  output logic [12:0] weight_e7,
  output logic [29:0] color_e7
);

  logic [9:0]        depth;
  logic [5:0]        radius;
  logic [9:0]        center_depth;
  logic [5:0]        center_radius;
  logic              behind;
  logic [5:0]        effective_radius;
  logic signed [7:0] reach;
  logic [2:0]        coverage;
  logic [5:0]        effective_radius_e6;
  logic [2:0]        coverage_e6;
  logic [29:0]       color_e6;
  logic [10:0]       area;
  logic [12:0]       weight;
  logic              color_clk_e6;
  logic              color_clk_e7;

  assign depth = word_e5[39:30];
  assign radius = word_e5[45:40];
  assign center_depth = center_e5[9:0];
  assign center_radius = center_e5[15:10];

  // effective radius: a tap behind the center is cut to the center's radius
  assign behind = depth > center_depth;
  assign effective_radius = (behind && center_radius < radius) ? center_radius : radius;

  // Coverage in quarter pixels, floor((re - D + 4) / 2) clamped to 0..4. The
  // reach is negative for taps well outside the radius, so the sign is tested
  // before the halving.
  assign reach = signed'({2'b00, effective_radius}) + 8'sd4 - signed'({2'b00, distance});

  always_comb begin
    if (reach < 0) begin
      coverage = 3'd0;
    end else if (reach[6:1] >= 6'd4) begin
      coverage = 3'd4;
    end else begin
      coverage = {1'b0, reach[2:1]};
    end
  end

  // color clocks
  dof_clock_gate u_color_gate_e6 (
    .clk     (clk),
    .enable  (valid_e5 & (first_e5 | coverage != 3'd0)),
    .scan_en (scan_en),
    .gclk    (color_clk_e6)
  );

  dof_clock_gate u_color_gate_e7 (
    .clk     (clk),
    .enable  (valid_e6 & (first_e6 | coverage_e6 != 3'd0)),
    .scan_en (scan_en),
    .gclk    (color_clk_e7)
  );

  // E6
  always_ff @(posedge clk_e6) begin
    effective_radius_e6 <= effective_radius;
    coverage_e6 <= coverage;
  end

  always_ff @(posedge color_clk_e6) begin
    color_e6 <= word_e5[29:0];
  end

  // weight: coverage times the inverse blur area
  assign area = dof_pkg::AREA_TABLE[effective_radius_e6];

  always_comb begin
    case (coverage_e6)
      3'd1:    weight = {2'b00, area};
      3'd2:    weight = {1'b0, area, 1'b0};
      3'd3:    weight = {2'b00, area} + {1'b0, area, 1'b0};
      3'd4:    weight = {area, 2'b00};
      default: weight = 13'd0;
    endcase
  end

  // E7
  always_ff @(posedge clk_e7) begin
    weight_e7 <= weight;
  end

  always_ff @(posedge color_clk_e7) begin
    color_e7 <= color_e6;
  end

endmodule
