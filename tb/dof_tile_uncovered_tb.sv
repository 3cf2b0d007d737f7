// One blurred beat after reset in which only slot 0 is covered: the sums
// must be known and equal the weight times slot 0's colors, whatever the
// five uncovered slots' color registers held before.
module dof_tile_uncovered_tb;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        tap_valid = 1'b0;
  logic                        tap_blur = 1'b0;
  logic [6*46-1:0]             tap_data = '0;
  logic [15:0]                 center_data = '0;
  logic [93:0]                 sum_data;
  logic [1:0]                  scan_out;
  logic [25:0]                 red;
  logic [25:0]                 green;
  logic [25:0]                 blue;
  logic [15:0]                 weight;
  int                          errors = 0;

  dof_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tap_valid   (tap_valid),
    .tap_blur    (tap_blur),
    .tap_data    (tap_data),
    .center_data (center_data),
    .tile_index  (3'd0),
    .sum_data    (sum_data),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  always #3.705 clk = ~clk;

  assign {weight, blue, green, red} = sum_data;

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;

    // slot 0 at radius 63, the others at radius 0 and out of reach
    tap_data[45:40] = 6'd63;
    tap_data[29:0] = {10'd100, 10'd200, 10'd300};
    for (int slot = 1; slot < 6; slot++) begin
      tap_data[46*slot +: 30] = {10'd7, 10'd8, 10'd9};
    end
    center_data = {6'd20, 10'd500};
    tap_valid = 1'b1;
    tap_blur = 1'b1;
    @(posedge clk);
    #1;
    tap_valid = 1'b0;
    tap_blur = 1'b0;

    // E5 to E10
    repeat (8) @(posedge clk);
    #1;
    if ($isunknown(sum_data)) begin
      $display("ERROR: unknown sum bits, R %h G %h B %h weight %h", red, green, blue, weight);
      errors++;
    end else if (weight == 0 || red != 26'(weight * 300) || green != 26'(weight * 200) || blue != 26'(weight * 100)) begin
      $display("ERROR: sums R %0d G %0d B %0d for weight %0d, expected %0d %0d %0d",
               red, green, blue, weight, weight * 300, weight * 200, weight * 100);
      errors++;
    end else begin
      $display("uncovered slots: weight %0d, sums %0d %0d %0d", weight, red, green, blue);
    end

    if (errors == 0) $display("UNCOVERED PASS");
    else $display("UNCOVERED FAIL: %0d errors", errors);
    $finish;
  end

endmodule
