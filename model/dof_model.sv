// Bit-exact reference model of Sylhet-DOF: arithmetic, stream rules and settings timing
package dof_model;

  localparam int LINE_PIXELS = 248;
  localparam int FIRST_OUTPUT_LINE = 8;
  localparam int FIRST_OUTPUT_COLUMN = 4;
  localparam int LAST_OUTPUT_COLUMN = 243;
  localparam int LATENCY = 18;
  localparam int REACH = 4;
  localparam int TAP_COUNT = 36;
  localparam int TAPS_PER_TILE = 6;

  // legal video range of the output channels
  localparam int LEGAL_LOW = 4;
  localparam int LEGAL_HIGH = 1019;

  // inverse blur area, indexed by re
  localparam int AREA [64] = '{
    1304, 1304, 1304, 1304, 1304, 1304, 1304, 1304,
    1304, 1030,  834,  690,  579,  494,  426,  371,
     326,  289,  258,  231,  209,  189,  172,  158,
     145,  134,  123,  114,  106,   99,   93,   87,
      81,   77,   72,   68,   64,   61,   58,   55,
      52,   50,   47,   45,   43,   41,   39,   38,
      36,   35,   33,   32,   31,   30,   29,   28,
      27,   26,   25,   24,   23,   22,   22,   21
  };

  typedef struct packed {
    logic [5:0] radius;
    logic [9:0] depth;
    logic [9:0] blue;
    logic [9:0] green;
    logic [9:0] red;
  } pixel_t;

  typedef struct packed {
    logic       bypass;
    logic [7:0] aperture;
    logic [9:0] focus;
  } settings_t;

  // window indexed [dy + 4][dx + 4]
  typedef pixel_t window_t [9][9];

  typedef struct packed {
    logic        emit;
    logic        passed;
    logic        bypass;
    logic [29:0] mean;
    logic [29:0] data;
    logic        last;
    logic [1:0]  user;
    logic [15:0] x;
    logic [15:0] y;
  } result_t;

  // APB SETTINGS register layout
  function automatic logic [31:0] settings_register(settings_t settings);
    return {settings.bypass, 7'd0, settings.aperture, 6'd0, settings.focus};
  endfunction

  function automatic int unsigned radius(logic [9:0] depth, settings_t settings);
    int unsigned difference;
    int unsigned scaled;
    if (settings.bypass) return 0;
    difference = (depth > settings.focus) ? depth - settings.focus : settings.focus - depth;
    scaled = (settings.aperture * difference) >> 8;
    return (scaled > 63) ? 63 : scaled;
  endfunction

  function automatic pixel_t ingest(logic [39:0] data, settings_t settings);
    pixel_t pixel;
    pixel = {6'd0, data};
    pixel.radius = 6'(radius(data[39:30], settings));
    return pixel;
  endfunction

  // tap pattern of six taps per tile: the disk d^2 <= 9 and the points
  // (0, +-4), (+-4, 0) and (+-3, +-1)
  function automatic bit is_tap(int dx, int dy);
    if (dx == 0 && dy == 0) return 0;
    if (dx * dx + dy * dy <= 9) return 1;
    if (dx == 0 && (dy == 4 || dy == -4)) return 1;
    if (dy == 0 && (dx == 4 || dx == -4)) return 1;
    return (dx == 3 || dx == -3) && (dy == 1 || dy == -1);
  endfunction

  // round(8 * sqrt(dx^2 + dy^2)) without reals: the code D satisfies
  // (2D - 1)^2 <= 256 (dx^2 + dy^2) < (2D + 1)^2, and no tie can occur
  function automatic int distance_code(int dx, int dy);
    int code;
    code = 0;
    while ((2 * code + 1) * (2 * code + 1) <= 256 * (dx * dx + dy * dy)) code++;
    return code;
  endfunction

  function automatic int effective_radius(pixel_t tap, pixel_t center);
    if (tap.depth > center.depth && center.radius < tap.radius) return center.radius;
    return tap.radius;
  endfunction

  // The shift is arithmetic, so it floors before the clamp.
  function automatic int coverage(int effective, int code);
    int quarters;
    quarters = (effective - code + 4) >>> 1;
    if (quarters < 0) return 0;
    if (quarters > 4) return 4;
    return quarters;
  endfunction

  function automatic int tap_weight(pixel_t tap, pixel_t center, int code);
    return coverage(effective_radius(tap, center), code) * AREA[effective_radius(tap, center)];
  endfunction

  function automatic bit can_reach(pixel_t tap, int code);
    return int'(tap.radius) + 2 >= code;
  endfunction

  function automatic logic [9:0] rounded_mean(longint sum, longint weight);
    return 10'((2 * sum + weight) / (2 * weight));
  endfunction

  function automatic logic [9:0] legal_channel(logic [9:0] value);
    if (value < LEGAL_LOW) return 10'(LEGAL_LOW);
    if (value > LEGAL_HIGH) return 10'(LEGAL_HIGH);
    return value;
  endfunction

  function automatic logic [29:0] legal_color(logic [29:0] color);
    return {legal_channel(color[29:20]), legal_channel(color[19:10]), legal_channel(color[9:0])};
  endfunction

  // channel sums and weight sum of one window; passed follows the prepass test
  function automatic void window_sums(input window_t window, output longint red, output longint green,
                                      output longint blue, output longint weight, output bit passed);
    pixel_t center;
    pixel_t tap;
    int code, w;
    center = window[REACH][REACH];
    red = 4 * AREA[center.radius] * center.red;
    green = 4 * AREA[center.radius] * center.green;
    blue = 4 * AREA[center.radius] * center.blue;
    weight = 4 * AREA[center.radius];
    passed = 1;
    for (int dy = -REACH; dy <= REACH; dy++)
      for (int dx = -REACH; dx <= REACH; dx++)
        if (is_tap(dx, dy)) begin
          tap = window[dy + REACH][dx + REACH];
          code = distance_code(dx, dy);
          w = tap_weight(tap, center, code);
          if (can_reach(tap, code)) passed = 0;
          red += longint'(w) * tap.red;
          green += longint'(w) * tap.green;
          blue += longint'(w) * tap.blue;
          weight += w;
        end
  endfunction

  // one output pixel from its window, before the legal range
  function automatic void filter(input window_t window, output logic [29:0] color, output bit passed);
    longint red, green, blue, weight;
    window_sums(window, red, green, blue, weight, passed);
    color = {rounded_mean(blue, weight), rounded_mean(green, weight), rounded_mean(red, weight)};
  endfunction

  // Tile order: the taps sorted by dx from +4 down, then dy from -4 up, take
  // 2 TAPS_PER_TILE to a north and south pair. Within a pair they are sorted
  // by dy, then dx from +4 down, and the north tile takes the first half.
  // Entry TAPS_PER_TILE k + s is slot s of tile k.
  function automatic void tile_order(output int order_dx [TAP_COUNT], output int order_dy [TAP_COUNT]);
    int pair_dx [TAP_COUNT];
    int pair_dy [TAP_COUNT];
    int count;
    int first;
    int keep;
    count = 0;
    for (int column = REACH; column >= -REACH; column--)
      for (int row = -REACH; row <= REACH; row++)
        if (is_tap(column, row)) begin
          pair_dx[count] = column;
          pair_dy[count] = row;
          count++;
        end
    for (int pair = 0; pair < 3; pair++) begin
      first = 2 * TAPS_PER_TILE * pair;
      for (int i = first + 1; i < first + 2 * TAPS_PER_TILE; i++)
        for (int j = i; j > first && pair_dy[j] * 16 - pair_dx[j] < pair_dy[j - 1] * 16 - pair_dx[j - 1]; j--) begin
          keep = pair_dx[j];
          pair_dx[j] = pair_dx[j - 1];
          pair_dx[j - 1] = keep;
          keep = pair_dy[j];
          pair_dy[j] = pair_dy[j - 1];
          pair_dy[j - 1] = keep;
        end
      for (int i = 0; i < TAPS_PER_TILE; i++) begin
        order_dx[TAPS_PER_TILE * pair + i] = pair_dx[first + i];
        order_dy[TAPS_PER_TILE * pair + i] = pair_dy[first + i];
        order_dx[TAPS_PER_TILE * (pair + 3) + i] = pair_dx[first + TAPS_PER_TILE + i];
        order_dy[TAPS_PER_TILE * (pair + 3) + i] = pair_dy[first + TAPS_PER_TILE + i];
      end
    end
  endfunction

  // sum_data of dof_tile: R [25:0], G [51:26], B [77:52], weight [93:78].
  // The unused positions 6 and 7 give every slot the code 0.
  function automatic logic [93:0] tile_sums(int tile, logic [TAPS_PER_TILE*46-1:0] taps, logic [15:0] center_data);
    int order_dx [TAP_COUNT];
    int order_dy [TAP_COUNT];
    pixel_t center;
    pixel_t tap;
    longint red, green, blue, weight;
    int code;
    int w;
    tile_order(order_dx, order_dy);
    center = '0;
    center.depth = center_data[9:0];
    center.radius = center_data[15:10];
    red = 0;
    green = 0;
    blue = 0;
    weight = 0;
    for (int slot = 0; slot < TAPS_PER_TILE; slot++) begin
      tap = taps[46 * slot +: 46];
      code = 0;
      if (tile < 6) code = distance_code(order_dx[TAPS_PER_TILE * tile + slot], order_dy[TAPS_PER_TILE * tile + slot]);
      w = tap_weight(tap, center, code);
      red += longint'(w) * tap.red;
      green += longint'(w) * tap.green;
      blue += longint'(w) * tap.blue;
      weight += w;
    end
    return {16'(weight), 26'(blue), 26'(green), 26'(red)};
  endfunction

  // Checks of the model against the figures that the specification gives
  // by value; returns the number of disagreements.
  function automatic int self_check();
    int errors;
    int taps;
    int expected;
    int square;
    int order_dx [TAP_COUNT];
    int order_dy [TAP_COUNT];
    int square_codes [17];
    window_t window;
    logic [29:0] color;
    bit passed;
    errors = 0;

    // area table against its formula
    for (int re = 0; re < 64; re++) begin
      square = (re < 8) ? 64 : re * re;
      expected = $rtoi(262144.0 / (3.14159265358979 * square) + 0.5);
      if (AREA[re] != expected) begin
        $display("model: AREA[%0d] is %0d, the formula gives %0d", re, AREA[re], expected);
        errors++;
      end
    end

    // distance codes of the specification's table, and every tap once in the tile order
    square_codes = '{0, 8, 11, 0, 16, 18, 0, 0, 23, 24, 25, 0, 0, 29, 0, 0, 32};
    tile_order(order_dx, order_dy);
    taps = 0;
    for (int dy = -REACH; dy <= REACH; dy++)
      for (int dx = -REACH; dx <= REACH; dx++)
        if (is_tap(dx, dy)) begin
          taps++;
          if (distance_code(dx, dy) != square_codes[dx * dx + dy * dy]) begin
            $display("model: D(%0d, %0d) is %0d", dx, dy, distance_code(dx, dy));
            errors++;
          end
          expected = 0;
          for (int t = 0; t < TAP_COUNT; t++)
            if (order_dx[t] == dx && order_dy[t] == dy) expected++;
          if (expected != 1) begin
            $display("model: tap (%0d, %0d) appears %0d times in the tile order", dx, dy, expected);
            errors++;
          end
        end
    if (taps != TAP_COUNT) begin
      $display("model: %0d taps", taps);
      errors++;
    end

    // worked example: red 307, or 0 with the tap behind the center
    for (int row = 0; row < 9; row++)
      for (int column = 0; column < 9; column++)
        window[row][column] = '0;
    window[REACH][REACH].depth = 300;
    window[REACH][REACH + 1] = '{radius: 12, depth: 100, blue: 0, green: 0, red: 1000};
    filter(window, color, passed);
    if (color[9:0] != 307 || passed) begin
      $display("model: example gives red %0d", color[9:0]);
      errors++;
    end
    window[REACH][REACH + 1].depth = 400;
    filter(window, color, passed);
    if (color[9:0] != 0) begin
      $display("model: example behind the center gives red %0d", color[9:0]);
      errors++;
    end
    return errors;
  endfunction

  // Stream rules of the ingest, the settings copies and the count of passed
  // pixels in the current frame. accept() takes every beat that the engine
  // accepts and returns the output beat that it completes, if any.
  class dof_stream;
    settings_t received;
    settings_t active;
    bit waiting_for_frame;
    bit waiting_for_stripe;
    bit stream_error;
    bit stripe_from_frame;
    int column;
    int line;
    int stripe;
    int pass_count;
    pixel_t lines [16][LINE_PIXELS];

    function new();
      received = '0;
      active = '0;
      reset_core();
    endfunction

    // rst_n: beats wait for a frame start, and the testbench gives the
    // settings that the APB side sends again with receive()
    function void reset_core();
      waiting_for_frame = 1;
      waiting_for_stripe = 0;
      stream_error = 0;
      stripe_from_frame = 0;
      column = 0;
      line = 0;
      stripe = 0;
      pass_count = 0;
    endfunction

    function void receive(settings_t settings);
      received = settings;
    endfunction

    function void clear_error();
      stream_error = 0;
    endfunction

    function void start_stripe(logic [1:0] user);
      column = 0;
      line = 0;
      stripe++;
      stripe_from_frame = user[0];
      if (user[0]) begin
        active = received;
        pass_count = 0;
      end
    endfunction

    function result_t accept(logic [39:0] data, bit last, logic [1:0] user);
      result_t result;
      bit start;
      window_t window;
      logic [29:0] color;
      bit passed;
      result = '0;
      start = (user != 0);

      // waits after reset and after a malformed line
      if (waiting_for_frame) begin
        if (!user[0]) return result;
        waiting_for_frame = 0;
        waiting_for_stripe = 0;
      end else if (waiting_for_stripe) begin
        if (!start) return result;
        waiting_for_stripe = 0;
      end else if (start && column != 0) begin
        stream_error = 1;
      end
      if (start) start_stripe(user);

      // line length
      if (last != (column == LINE_PIXELS - 1)) begin
        stream_error = 1;
        waiting_for_stripe = 1;
        return result;
      end

      lines[line % 16][column] = ingest(data, active);
      if (line >= FIRST_OUTPUT_LINE && column >= FIRST_OUTPUT_COLUMN && column <= LAST_OUTPUT_COLUMN) begin
        for (int dy = -REACH; dy <= REACH; dy++)
          for (int dx = -REACH; dx <= REACH; dx++)
            window[dy + REACH][dx + REACH] = lines[(line - REACH + dy) % 16][column + dx];
        filter(window, color, passed);
        result.emit = 1;
        result.passed = passed;
        result.bypass = active.bypass;
        result.mean = color;
        result.data = legal_color(color);
        result.last = (column == LAST_OUTPUT_COLUMN);
        result.user[1] = (line == FIRST_OUTPUT_LINE && column == FIRST_OUTPUT_COLUMN);
        result.user[0] = result.user[1] && stripe_from_frame;
        result.x = 16'(column);
        result.y = 16'(line - REACH);
        if (passed) pass_count++;
      end

      if (last) begin
        column = 0;
        line++;
      end else begin
        column++;
      end
      return result;
    endfunction
  endclass

endpackage
