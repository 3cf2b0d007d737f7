// Replay of one tile's port traffic from the top's workload run
`timescale 1ns/1ps

module dof_tile_replay_tb;
  import dof_model::*;

  localparam real DRIVE_DELAY = 1.0;
  localparam int SUM_EDGES = 5;
  localparam int TAP_BITS = TAPS_PER_TILE * 46;

  real clk_period = 7.41;
  logic clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.41;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  logic rst_n = 0;
  logic tap_valid = 0;
  logic tap_blur = 0;
  logic [TAP_BITS-1:0] tap_data = '0;
  logic [15:0] center_data = '0;
  logic [2:0] tile_index = '0;
  logic [93:0] sum_data;
  logic [1:0] scan_out;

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

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  function automatic string sums_text(logic [93:0] sums);
    return $sformatf("R %0d G %0d B %0d W %0d", sums[25:0], sums[51:26], sums[77:52], sums[93:78]);
  endfunction

  // A line holds the tile's inputs after a rising edge of the top and its
  // sums at the falling edge that follows.
  typedef struct {
    longint due;
    logic [93:0] sums;
  } expected_t;

  initial begin
    int tile;
    int file;
    int fields;
    int flags;
    int trace_tile;
    real trace_period;
    longint end_cycles;
    longint end_beats;
    longint cycles;
    longint beats;
    longint trace_checks;
    longint model_checks;
    bit header_seen;
    bit end_seen;
    bit model_known;
    string folder;
    string path;
    string line;
    logic line_rst_n;
    logic line_valid;
    logic line_blur;
    logic [TAP_BITS-1:0] line_taps;
    logic [15:0] line_center;
    logic [93:0] line_sums;
    logic [93:0] model_sums;
    expected_t entry;
    expected_t expected [$];

    fork
      begin
        #(2.0e5);
        $display("BENCH FAIL: still running after 200 us");
        $finish;
      end
    join_none

    if (self_check() != 0) fail("the reference model disagrees with the specification's figures");

    // the trace of the instance named by +tile, made at this clock period
    if (!$value$plusargs("tile=%d", tile)) tile = -1;
    if (tile < 0 || tile > 5) begin
      $display("BENCH FAIL: +tile must name an instance from 0 to 5");
      $finish;
    end
    tile_index = 3'(tile);
    if (!$value$plusargs("trace_dir=%s", folder)) folder = $sformatf("build/tile_trace/%0dps", $rtoi(clk_period * 1000.0 + 0.5));
    path = $sformatf("%s/u_tile%0d.trace", folder, tile);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no trace %s (make tile-trace writes it)", path);
      $finish;
    end

    header_seen = 0;
    end_seen = 0;
    model_known = 0;
    cycles = 0;
    beats = 0;
    trace_checks = 0;
    model_checks = 0;
    while (!end_seen && $fgets(line, file) != 0) begin
      if (line.len() > 0 && line[0] == "#") begin
        if ($sscanf(line, "# instance u_tile%d period_ns %f", trace_tile, trace_period) == 2) begin
          header_seen = 1;
          if (trace_tile != tile) fail($sformatf("%s is the trace of u_tile%0d", path, trace_tile));
          if (trace_period < clk_period * 0.999 || trace_period > clk_period * 1.001)
            fail($sformatf("%s was made at %0.3f ns, the clock runs at %0.3f ns", path, trace_period, clk_period));
        end else if ($sscanf(line, "# end cycles %d beats %d", end_cycles, end_beats) == 2) begin
          end_seen = 1;
        end
        continue;
      end
      if (!header_seen) begin
        fail($sformatf("%s has no instance line before its first cycle", path));
        break;
      end
      fields = $sscanf(line, "%b %b %b %h %h %h %d", line_rst_n, line_valid, line_blur, line_taps, line_center, line_sums, flags);
      if (fields != 7) begin
        fail($sformatf("%s: cycle %0d can't be read (%0d of 7 fields)", path, cycles + 1, fields));
        break;
      end

      @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = line_rst_n;
      tap_valid = line_valid;
      tap_blur = line_blur;
      tap_data = line_taps;
      center_data = line_center;
      cycles++;

      // a beat is taken at the next edge and shows at the falling edge after five more
      if (!line_rst_n) expected.delete();
      if (line_rst_n && line_valid && line_blur) begin
        beats++;
        entry.due = cycles + SUM_EDGES + 1;
        entry.sums = tile_sums(tile, line_taps, line_center);
        expected.push_back(entry);
      end

      @(negedge clk);
      while (expected.size() > 0 && expected[0].due <= cycles) begin
        entry = expected.pop_front();
        model_sums = entry.sums;
        model_known = 1;
        model_checks++;
        if (sum_data !== model_sums)
          fail($sformatf("cycle %0d: sums %s, the model gives %s", cycles, sums_text(sum_data), sums_text(model_sums)));
      end
      if (model_known && sum_data !== model_sums)
        fail($sformatf("cycle %0d: sums %s changed from the model's %s", cycles, sums_text(sum_data), sums_text(model_sums)));
      // The sum registers have no reset, so the sums of the two runs agree only
      // once a beat has reached them.
      if (model_known && (flags & 2) == 0) begin
        trace_checks++;
        if (sum_data !== line_sums)
          fail($sformatf("cycle %0d: sums %s, the top's tile gave %s", cycles, sums_text(sum_data), sums_text(line_sums)));
      end
    end
    $fclose(file);

    if (!end_seen) fail($sformatf("%s ends after %0d cycles without its end line", path, cycles));
    else if (end_cycles != cycles || end_beats != beats)
      fail($sformatf("%s: %0d cycles and %0d beats replayed, its end line gives %0d and %0d", path, cycles, beats, end_cycles, end_beats));
    if (beats == 0) fail("no beat was replayed");
    if (model_checks != beats) fail($sformatf("%0d of %0d beats reached the sums", model_checks, beats));

    $display("replay of u_tile%0d: %0d cycles, %0d beats checked against the model, sums equal to the trace in %0d cycles",
             tile, cycles, model_checks, trace_checks);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
