// Testbench of dof_tile alone against the reference model
`timescale 1ns/1ps

module dof_tile_tb;
  import dof_model::*;

  localparam real DRIVE_DELAY = 1.0;
  localparam int SUM_DELAY = 6;
  localparam int BEATS_PER_TILE = 600;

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

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.2f ns: %s", $realtime, message);
  endtask

  // Inputs are sampled at the falling edge before the rising edge that
  // takes them; their sums show at the falling edge SUM_DELAY counts later.
  typedef struct {
    longint due;
    bit load;
    logic [93:0] sums;
    int tile;
  } expected_t;

  longint cycle = 0;
  expected_t expected [$];
  logic [93:0] sums_now = '0;
  bit known = 0;
  bit checking = 0;
  int tile_now = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    expected_t entry;
    if (!rst_n) begin
      expected.delete();
      known = 0;
    end else if (checking) begin
      entry.due = cycle + SUM_DELAY;
      entry.load = tap_valid && tap_blur;
      entry.tile = tile_index;
      entry.sums = entry.load ? tile_sums(tile_index, tap_data, center_data) : '0;
      expected.push_back(entry);
      while (expected.size() > 0 && expected[0].due <= cycle) begin
        entry = expected.pop_front();
        if (entry.load) begin
          sums_now = entry.sums;
          tile_now = entry.tile;
          known = 1;
          loads++;
        end else if (known) begin
          holds++;
        end
      end
      if (known && sum_data !== sums_now)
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
      code = SLOT_CODE[tile_index][slot];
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

  initial begin
    int seed;
    int roll;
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

    for (int tile = 0; tile < 6; tile++) begin
      idle(10);
      tile_index = 3'(tile);
      idle(10);
      for (int beat = 0; beat < BEATS_PER_TILE; beat++) begin
        @(posedge clk);
        #(DRIVE_DELAY);
        drive_beat(beat < 40 ? beat % 7 : $urandom_range(0, 6));
        roll = $urandom_range(0, 99);
        tap_valid = roll < 85;
        tap_blur = roll < 70 || roll >= 95;
      end
    end
    idle(SUM_DELAY + 4);

    $display("dof_tile: %0d loads and %0d holds checked", loads, holds);
    if (loads < 6 * BEATS_PER_TILE / 2) fail("too few beats loaded the tile");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
