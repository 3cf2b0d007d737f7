// The taps' color registers against the rule of the tile's section of the
// specification: E6 and E7 load a tap's colors only in beats where its
// coverage is not zero, and in the first taken beat after reset. The sums
// don't show a color whose weight is zero, so the registers are read here.
module dof_tile_colors_tb;

  localparam int TAPS = 6;
  localparam int WORD_BITS = 46;
  localparam int CYCLES = 3000;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      tap_valid = 1'b0;
  logic                      tap_blur = 1'b0;
  logic [TAPS*WORD_BITS-1:0] tap_data = '0;
  logic [15:0]               center_data = '0;
  logic [2:0]                tile_index = 3'd0;
  logic [93:0]               sum_data;
  logic [1:0]                scan_out;
  real                       period = 7.41;
  int                        errors = 0;
  int                        loads = 0;
  int                        holds = 0;

  dof_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tap_valid   (tap_valid),
    .tap_blur    (tap_blur),
    .tap_data    (tap_data),
    .center_data (center_data),
    .tile_index  (tile_index),
    .sum_data    (sum_data),
    .scan_en     (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 7.41;
    forever #(period / 2.0) clk = ~clk;
  end

  // expected first beat, from the ports alone
  logic fresh;
  logic first_e5;
  logic first_e6;
  logic valid_e5;
  logic valid_e6;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      first_e5 <= 1'b0;
      first_e6 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
    end else begin
      if (tap_valid && tap_blur) fresh <= 1'b0;
      first_e5 <= fresh && tap_valid && tap_blur;
      first_e6 <= first_e5;
      valid_e5 <= tap_valid && tap_blur;
      valid_e6 <= valid_e5;
    end
  end

  // expected colors of each tap
  for (genvar slot = 0; slot < TAPS; slot++) begin : check
    logic [29:0] color_e6;
    logic [29:0] color_e7;
    logic        known_e6 = 1'b0;
    logic        known_e7 = 1'b0;

    always @(posedge clk) begin
      if (rst_n && valid_e5 && (first_e5 || dut.tap[slot].u_tap.coverage != 3'd0)) begin
        color_e6 <= dut.taps_e5[slot*WORD_BITS +: 30];
        known_e6 <= 1'b1;
      end
      // loads and holds seen, so that a run that never tests either fails
      if (rst_n && valid_e5 && first_e5) loads++;
      else if (rst_n && valid_e5 && dut.tap[slot].u_tap.coverage == 3'd0) holds++;
      if (rst_n && valid_e6 && (first_e6 || dut.tap[slot].u_tap.coverage_e6 != 3'd0)) begin
        color_e7 <= color_e6;
        known_e7 <= known_e6;
      end
    end

    always @(negedge clk) begin
      if (known_e6) begin
        if (dut.tap[slot].u_tap.color_e6 !== color_e6) begin
          $display("ERROR at %0t ns: tap %0d color_e6 %h, expected %h", $time, slot,
                   dut.tap[slot].u_tap.color_e6, color_e6);
          errors++;
        end
      end
      if (known_e7) begin
        if (dut.tap[slot].u_tap.color_e7 !== color_e7) begin
          $display("ERROR at %0t ns: tap %0d color_e7 %h, expected %h", $time, slot,
                   dut.tap[slot].u_tap.color_e7, color_e7);
          errors++;
        end
      end
    end
  end

  // random beats: radii from 0, so that many taps have no coverage, and a
  // first beat after each reset that is valid but not always blurred
  task automatic drive_beat();
    tap_valid = ($urandom_range(0, 3) != 0);
    tap_blur = ($urandom_range(0, 3) != 0);
    tile_index = 3'($urandom_range(0, 5));
    center_data = {6'($urandom_range(0, 12)), 10'($urandom)};
    for (int slot = 0; slot < TAPS; slot++) begin
      tap_data[slot*WORD_BITS +: WORD_BITS] = {6'($urandom_range(0, 10)), 10'($urandom), 30'($urandom)};
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (3) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      if (cycle % 1000 == 500) begin
        rst_n = 1'b0;
        tap_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      rst_n = 1'b1;
      drive_beat();
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    $display("dof_tile colors: %0d first-beat loads and %0d holds of uncovered taps checked", loads, holds);
    if (loads == 0 || holds == 0) begin
      $display("ERROR: no first-beat load or no hold was tested");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(period * (CYCLES + 100) * 1.5);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
