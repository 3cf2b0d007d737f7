// Center term: w_center * c = 4 * A(r_center) * c for the three colors, and w_center = 4 * A.
// The radius and color are taken at E5 and the area is looked up at E6. We carry the 11-bit area
// and the colors through E7 and E8, because any earlier split of the product would need more flops
// than the operands. At E9 each color is multiplied in two halves of five bits, and E10 adds the
// halves. Every stage loads only for beats with valid and blur.
module dof_center
  import dof_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [45:0] center_word,
  input  logic        window_valid,
  input  logic        blur,
  output logic [68:0] center_product,
  output logic [12:0] center_weight,
  output logic        center_valid
);

  localparam int AREA_BITS = 11;
  localparam int HALF_BITS = 5;
  localparam int HALF_PRODUCT_BITS = AREA_BITS + HALF_BITS;
  localparam int PRODUCT_BITS = AREA_BITS + 2 * HALF_BITS;

  // valid and blur through E5 to E10
  logic valid_e5;
  logic valid_e6;
  logic valid_e7;
  logic valid_e8;
  logic valid_e9;
  logic valid_e10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
      valid_e10 <= 1'b0;
    end else begin
      valid_e5 <= window_valid & blur;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
      valid_e9 <= valid_e8;
      valid_e10 <= valid_e9;
    end
  end

  // stage clocks
  logic gclk_e5;
  logic gclk_e6;
  logic gclk_e7;
  logic gclk_e8;
  logic gclk_e9;
  logic gclk_e10;

  dof_clock_gate u_gate_e5  (.clk(clk), .enable(window_valid & blur), .scan_en(scan_en), .gclk(gclk_e5));
  dof_clock_gate u_gate_e6  (.clk(clk), .enable(valid_e5), .scan_en(scan_en), .gclk(gclk_e6));
  dof_clock_gate u_gate_e7  (.clk(clk), .enable(valid_e6), .scan_en(scan_en), .gclk(gclk_e7));
  dof_clock_gate u_gate_e8  (.clk(clk), .enable(valid_e7), .scan_en(scan_en), .gclk(gclk_e8));
  dof_clock_gate u_gate_e9  (.clk(clk), .enable(valid_e8), .scan_en(scan_en), .gclk(gclk_e9));
  dof_clock_gate u_gate_e10 (.clk(clk), .enable(valid_e9), .scan_en(scan_en), .gclk(gclk_e10));

  // E5 center radius and color
  logic [5:0]  radius_e5;
  logic [29:0] color_e5;

  always_ff @(posedge gclk_e5) begin
    radius_e5 <= center_word[45:40];
    color_e5 <= center_word[29:0];
  end

  // E6 area lookup
  logic [AREA_BITS-1:0] area_e6;
  logic [29:0]          color_e6;

  always_ff @(posedge gclk_e6) begin
    area_e6 <= AREA_TABLE[radius_e5];
    color_e6 <= color_e5;
  end

  // E7 and E8 operands in transit
  logic [AREA_BITS-1:0] area_e7;
  logic [29:0]          color_e7;
  logic [AREA_BITS-1:0] area_e8;
  logic [29:0]          color_e8;

  always_ff @(posedge gclk_e7) begin
    area_e7 <= area_e6;
    color_e7 <= color_e6;
  end

  always_ff @(posedge gclk_e8) begin
    area_e8 <= area_e7;
    color_e8 <= color_e7;
  end

  // E9 half products
  logic [AREA_BITS-1:0]         area_e9;
  logic [HALF_PRODUCT_BITS-1:0] low_e9 [3];
  logic [HALF_PRODUCT_BITS-1:0] high_e9 [3];

  always_ff @(posedge gclk_e9) begin
    area_e9 <= area_e8;
    for (int c = 0; c < 3; c++) begin
      low_e9[c] <= area_e8 * color_e8[10*c +: HALF_BITS];
      high_e9[c] <= area_e8 * color_e8[10*c+HALF_BITS +: HALF_BITS];
    end
  end

  // E10 products
  logic [AREA_BITS-1:0]    area_e10;
  logic [PRODUCT_BITS-1:0] product_e10 [3];

  always_ff @(posedge gclk_e10) begin
    area_e10 <= area_e9;
    for (int c = 0; c < 3; c++) begin
      product_e10[c] <= PRODUCT_BITS'(low_e9[c]) + {high_e9[c], HALF_BITS'(0)};
    end
  end

  // the factor 4 of cov = 4 is a shift
  assign center_product = {product_e10[2], 2'b00, product_e10[1], 2'b00, product_e10[0], 2'b00};
  assign center_weight = {area_e10, 2'b00};
  assign center_valid = valid_e10;

  // the center depth is not needed here
  logic unused_center_depth;

  assign unused_center_depth = ^center_word[39:30];

endmodule
