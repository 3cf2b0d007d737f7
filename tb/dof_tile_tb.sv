// Testbench of dof_tile alone against the reference model
`timescale 1ns/1ps

module dof_tile_tb;
  import dof_model::*;

  localparam real DRIVE_DELAY = 1.0;
  localparam int SUM_EDGES = 5;
  localparam int BEATS_PER_TILE = 600;
  localparam int BEATS_PER_SPARE = 300;

  // slots of each tile as the specification lists them, (dx, dy)
  localparam int SLOT_DX [6][TAPS_PER_TILE] = '{
    '{ 2,  1,  3,  2,  1,  4},
    '{ 0,  0,  0, -1,  0, -1},
    '{-2, -2, -3, -1, -2, -3},
    '{ 3,  2,  1,  3,  2,  2},
    '{ 1,  0,  1,  0,  0,  0},
    '{-4, -1, -2, -3, -1, -2}
  };
  localparam int SLOT_DY [6][TAPS_PER_TILE] = '{
    '{-2, -2, -1, -1, -1,  0},
    '{-4, -3, -2, -2, -1, -1},
    '{-2, -1, -1,  0,  0,  0},
    '{ 0,  0,  0,  1,  1,  2},
    '{ 1,  1,  2,  2,  3,  4},
    '{ 0,  1,  1,  1,  2,  2}
  };
  localparam int SLOT_CODE [6][TAPS_PER_TILE] = '{
    '{23, 18, 25, 18, 11, 32},
    '{32, 24, 16, 18,  8, 11},
    '{23, 18, 25,  8, 16, 24},
    '{24, 16,  8, 25, 18, 23},
    '{11,  8, 18, 16, 24, 32},
    '{32, 11, 18, 25, 18, 23}
  };

  real clk_period = 7.41;
  logic clk = 0;
  logic rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.41;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  logic tap_valid = 0;
  logic tap_blur = 0;
  logic [TAPS_PER_TILE*46-1:0] tap_data = '0;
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
  int loads = 0;
  int holds = 0;
  int resets = 0;
  int dropped = 0;
  int first_beats = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // A beat is taken at a rising edge with rst_n, tap_valid and tap_blur all
  // high, and its sums show from the fifth edge after that one. Every check
  // is made at the falling edge.
  typedef struct {
    longint due;
    logic [93:0] sums;
    int tile;
  } expected_t;

  longint edges = 0;
  expected_t expected [$];
  logic [93:0] sums_now = '0;
  bit known = 0;
  bit checking = 0;
  bit reset_since_edge = 0;
  int tile_now = 0;

  always @(posedge clk) begin
    expected_t entry;
    edges++;
    if (checking && rst_n && tap_valid && tap_blur) begin
      entry.due = edges + SUM_EDGES;
      entry.tile = tile_index;
      entry.sums = tile_sums(tile_index, tap_data, center_data);
      expected.push_back(entry);
      if (reset_since_edge) first_beats++;
    end
    if (rst_n) reset_since_edge = 0;
  end

  // a reset drops every beat that has not reached the sum registers
  always @(negedge rst_n) begin
    reset_since_edge = 1;
    if (checking) begin
      resets++;
      while (expected.size() > 0 && expected[expected.size() - 1].due > edges) begin
        void'(expected.pop_back());
        dropped++;
      end
    end
  end

  // The sums hold between beats, through a reset and after it.
  always @(negedge clk) begin
    expected_t entry;
    bit fresh;
    fresh = 0;
    while (expected.size() > 0 && expected[0].due <= edges) begin
      entry = expected.pop_front();
      sums_now = entry.sums;
      tile_now = entry.tile;
      known = 1;
      fresh = 1;
      loads++;
    end
    if (checking && known) begin
      if (!fresh) holds++;
      if (sum_data !== sums_now)
        fail($sformatf("tile %0d: sums R %0d G %0d B %0d W %0d, expected R %0d G %0d B %0d W %0d", tile_now,
                       sum_data[25:0], sum_data[51:26], sum_data[77:52], sum_data[93:78],
                       sums_now[25:0], sums_now[51:26], sums_now[77:52], sums_now[93:78]));
    end
  end

  // stimulus
  function automatic logic [45:0] tap_word(int radius, int depth, int red, int green, int blue);
    return {6'(radius), 10'(depth), 10'(blue), 10'(green), 10'(red)};
  endfunction

  function automatic int clip(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int random_color();
    case ($urandom_range(0, 5))
      0: return 0;
      1: return 1023;
      default: return $urandom_range(0, 1023);
    endcase
  endfunction

  // one beat of taps; kind picks the pattern
  task automatic drive_beat(int kind);
    int center_depth;
    int center_radius;
    int code;
    int depth;
    int radius;
    center_depth = $urandom_range(0, 1023);
    center_radius = $urandom_range(0, 63);
    if (kind == 3) begin
      center_depth = $urandom_range(0, 1000);
      center_radius = $urandom_range(0, 40);
    end
    for (int slot = 0; slot < TAPS_PER_TILE; slot++) begin
      code = 0;
      if (tile_index < 6) code = SLOT_CODE[tile_index][slot];
      case (kind)
        0: begin
          radius = $urandom_range(0, 63);
          depth = $urandom_range(0, 1023);
        end
        1: begin
          // radii across the coverage steps of the slot's code
          radius = clip(code + $urandom_range(0, 10) - 5, 0, 63);
          depth = clip(center_depth + $urandom_range(0, 6) - 3, 0, 1023);
        end
        2: begin
          // full coverage at the largest area, in front of the center
          radius = code + 4;
          depth = clip(center_depth - $urandom_range(0, 40), 0, 1023);
        end
        3: begin
          // behind the center, which limits the radius
          radius = $urandom_range(center_radius, 63);
          depth = clip(center_depth + $urandom_range(1, 23), 0, 1023);
        end
        default: begin
          radius = 63;
          depth = center_depth;
        end
      endcase
      tap_data[46 * slot +: 46] = tap_word(radius, depth, kind == 2 ? 1023 : random_color(),
                                           kind == 2 ? 1023 : random_color(), kind == 2 ? 1023 : random_color());
    end
    center_data = {6'(center_radius), 10'(center_depth)};
    if (kind == 5) begin
      tap_data = '1;
      center_data = '1;
    end
    if (kind == 6) begin
      tap_data = '0;
      center_data = '0;
    end
  endtask

  task automatic idle(int clocks);
    repeat (clocks) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      tap_valid = 0;
      tap_blur = $urandom_range(0, 1);
      tap_data = {12{$urandom}};
      center_data = 16'($urandom);
    end
  endtask

  // a beat with both flags in 70% of the cycles, one or neither otherwise
  task automatic next_beat_now(int kind);
    int roll;
    drive_beat(kind);
    roll = $urandom_range(0, 99);
    tap_valid = roll < 85;
    tap_blur = roll < 70 || roll >= 95;
  endtask

  task automatic next_beat(int kind);
    @(posedge clk);
    #(DRIVE_DELAY);
    next_beat_now(kind);
  endtask

  // Traffic through a reset: while rst_n is low every cycle offers a new
  // beat with tap_valid and tap_blur high, which must not be taken.
  task automatic traffic_cycle(bit any_index);
    @(posedge clk);
    #(DRIVE_DELAY);
    if (any_index) tile_index = 3'($urandom_range(0, 7));
    if (rst_n) begin
      next_beat_now($urandom_range(0, 6));
    end else begin
      drive_beat($urandom_range(0, 6));
      tap_valid = 1;
      tap_blur = 1;
    end
  endtask

  // rst_n in mid-traffic. It falls at start ns after a rising edge, stays
  // low over low_edges rising edges, and rises at finish ns after the last
  // of them; with no edge low it rises 0.8 ns after it fell.
  task automatic reset_in_traffic(int lead, real start, int low_edges, real finish, bit any_index);
    repeat (lead) traffic_cycle(any_index);
    traffic_cycle(any_index);
    #(start - DRIVE_DELAY);
    rst_n = 0;
    if (low_edges == 0) begin
      #(0.8);
      rst_n = 1;
    end else begin
      for (int edge_count = 0; edge_count < low_edges; edge_count++) begin
        if (edge_count < low_edges - 1 || finish > DRIVE_DELAY) begin
          traffic_cycle(any_index);
        end else begin
          @(posedge clk);
        end
      end
      if (finish > DRIVE_DELAY) begin
        #(finish - DRIVE_DELAY);
        rst_n = 1;
      end else begin
        #(finish);
        rst_n = 1;
        #(DRIVE_DELAY - finish);
        next_beat_now($urandom_range(0, 6));
      end
    end
    repeat (SUM_EDGES + 3) traffic_cycle(any_index);
  endtask

  initial begin
    int seed;
    int order_dx [TAP_COUNT];
    int order_dy [TAP_COUNT];
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    fork
      begin
        #(2.0e5);
        $display("BENCH FAIL: still running after 200 us");
        $finish;
      end
    join_none

    // the slot table against the ordering rule and distance formula
    tile_order(order_dx, order_dy);
    for (int tap = 0; tap < TAP_COUNT; tap++)
      if (order_dx[tap] != SLOT_DX[tap / TAPS_PER_TILE][tap % TAPS_PER_TILE] || order_dy[tap] != SLOT_DY[tap / TAPS_PER_TILE][tap % TAPS_PER_TILE]
          || distance_code(order_dx[tap], order_dy[tap]) != SLOT_CODE[tap / TAPS_PER_TILE][tap % TAPS_PER_TILE])
        fail($sformatf("tile %0d slot %0d: model (%0d, %0d), table (%0d, %0d) D %0d", tap / TAPS_PER_TILE, tap % TAPS_PER_TILE, order_dx[tap],
                       order_dy[tap], SLOT_DX[tap / TAPS_PER_TILE][tap % TAPS_PER_TILE], SLOT_DY[tap / TAPS_PER_TILE][tap % TAPS_PER_TILE], SLOT_CODE[tap / TAPS_PER_TILE][tap % TAPS_PER_TILE]));
    if (self_check() != 0) fail("the reference model disagrees with the specification's figures");

    #(100.0);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    checking = 1;

    // each position, then the unused 6 and 7
    for (int tile = 0; tile < 8; tile++) begin
      idle(10);
      tile_index = 3'(tile);
      idle(10);
      for (int beat = 0; beat < (tile < 6 ? BEATS_PER_TILE : BEATS_PER_SPARE); beat++)
        next_beat(beat < 40 ? beat % 7 : $urandom_range(0, 6));
    end

    // a new position with every beat
    for (int beat = 0; beat < BEATS_PER_SPARE; beat++) traffic_cycle(1);
    idle(SUM_EDGES + 4);

    // rst_n alone with the pipeline empty, first with both flags low and
    // then with both high throughout
    for (int flags = 0; flags < 2; flags++) begin
      @(posedge clk);
      #(2.0);
      rst_n = 0;
      repeat (3) begin
        if (flags == 0) idle(1);
        else traffic_cycle(0);
      end
      #(1.0);
      rst_n = 1;
      idle(SUM_EDGES + 4);
      traffic_cycle(0);
      idle(SUM_EDGES + 4);
    end

    // rst_n in mid-traffic: falling in the high and low clock phases, low
    // over 0 to 5 rising edges, rising before, with or after the next beat
    for (int round = 0; round < 2; round++)
      for (int start = 0; start < 2; start++)
        for (int low_edges = 0; low_edges <= 5; low_edges++)
          for (int finish = 0; finish < (low_edges == 0 ? 1 : 3); finish++)
            reset_in_traffic($urandom_range(0, 8), start == 0 ? DRIVE_DELAY + 1.0 : clk_period / 2.0 + 0.5, low_edges,
                             finish == 0 ? 0.5 : finish == 1 ? DRIVE_DELAY + 1.5 : clk_period / 2.0 + 1.0, round);
    idle(SUM_EDGES + 4);

    $display("dof_tile: %0d loads and %0d holds checked, %0d resets dropped %0d beats, %0d beats taken at the first edge after one",
             loads, holds, resets, dropped, first_beats);
    if (loads < 6 * BEATS_PER_TILE / 2) fail("too few beats loaded the tile");
    if (dropped < resets / 2) fail("too few beats in flight at the resets");
    if (first_beats < resets / 4) fail("too few beats taken at the first edge after a reset");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
