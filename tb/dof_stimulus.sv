// Stripe images, TVALID gaps and settings for the sylhet_dof testbench
package dof_stimulus;
  import dof_model::*;

  localparam int NO_GAPS = 0;
  localparam int LIGHT_GAPS = 1;
  localparam int RANDOM_GAPS = 2;

  localparam int MIXED = 0;
  localparam int RANDOM = 1;
  localparam int RAMP = 2;
  localparam int BLOCKS = 3;
  localparam int FLAT = 4;
  localparam int SOLID = 5;
  localparam int RANGE_ENDS = 6;

  typedef struct {
    logic [39:0] data;
    logic last;
    logic [1:0] user;
    int gap;
  } beat_t;

  typedef struct {
    int style;
    int focus;
    int depth;
    int color;
    int band_start;
    int band_width;
    int disk_x;
    int disk_y;
    int disk_radius;
    int disk_depth;
    int noise_start;
    int edge_start;
    int tint;
  } scene_t;

  function automatic settings_t make_settings(int focus, int aperture, bit bypass = 0);
    settings_t result;
    result.focus = 10'(focus);
    result.aperture = 8'(aperture);
    result.bypass = bypass;
    return result;
  endfunction

  function automatic settings_t random_settings();
    return make_settings($urandom_range(0, 1023), $urandom_range(0, 255), $urandom_range(0, 15) == 0);
  endfunction

  // a setting that blurs much of the usual scene, never the zero settings
  function automatic settings_t random_blur();
    return make_settings($urandom_range(200, 700), $urandom_range(40, 160));
  endfunction

  function automatic scene_t make_scene(int style, int focus = 400, int depth = 512, int color = 0);
    scene_t scene;
    scene.style = style;
    scene.focus = focus;
    scene.depth = depth;
    scene.color = color;
    scene.band_start = $urandom_range(20, 90);
    scene.band_width = $urandom_range(30, 60);
    scene.disk_x = $urandom_range(120, 190);
    scene.disk_y = $urandom_range(0, 15);
    scene.disk_radius = $urandom_range(6, 20);
    scene.disk_depth = $urandom_range(60, 250);
    scene.noise_start = $urandom_range(0, 230);
    scene.edge_start = $urandom_range(190, 215);
    scene.tint = $urandom_range(0, 1023);
    return scene;
  endfunction

  function automatic int clamp_depth(int depth);
    return depth < 0 ? 0 : depth > 1023 ? 1023 : depth;
  endfunction

  function automatic logic [9:0] extreme_color();
    case ($urandom_range(0, 3))
      0: return 10'd0;
      1: return 10'd1023;
      default: return 10'($urandom_range(0, 1023));
    endcase
  endfunction

  // Colors about the ends of the legal range, each level with noise of +-1.
  // Blurred means of the low levels are 1, 3, 4 and 5, and of the high
  // levels 1022, 1020, 1019 and 1018.
  localparam int RANGE_LOW [4] = '{1, 3, 4, 5};
  localparam int RANGE_HIGH [4] = '{1022, 1020, 1019, 1018};

  function automatic logic [9:0] range_end_color(int band, int channel, int offset);
    int step;
    int level;
    step = ((band >> 2) + channel + offset) & 3;
    level = (((band >> 1) + channel) & 1) ? RANGE_HIGH[step] : RANGE_LOW[step];
    return 10'(level + int'($urandom_range(0, 2)) - 1);
  endfunction

  function automatic logic [39:0] pixel(scene_t scene, int x, int y);
    int depth;
    logic [9:0] red, green, blue;
    case (scene.style)
      RANDOM: begin
        depth = $urandom_range(0, 1023);
        red = 10'($urandom);
        green = 10'($urandom);
        blue = 10'($urandom);
      end
      RAMP: begin
        depth = clamp_depth(4 * x + y);
        red = extreme_color();
        green = extreme_color();
        blue = extreme_color();
      end
      BLOCKS: begin
        depth = (((x / 5) ^ (y / 3) ^ scene.tint) & 1) ? 1023 : 0;
        red = extreme_color();
        green = extreme_color();
        blue = extreme_color();
      end
      FLAT: begin
        depth = scene.depth;
        red = extreme_color();
        green = extreme_color();
        blue = extreme_color();
      end
      SOLID: begin
        depth = clamp_depth(scene.depth + (x * 7 + y * 13) % 400 - 200);
        red = 10'(scene.color);
        green = 10'(scene.color);
        blue = 10'(scene.color);
      end
      RANGE_ENDS: begin
        // Bands of 24 columns: even bands in focus, whose middle 16 columns
        // pass, and odd bands 300 in front of them or behind, at r = 63
        // with aperture 255. A tap of another band never reaches an odd
        // band's pixel, so its blurred mean stays at the band's level. The
        // scene's color shifts the levels from band to band.
        if ((x / 24) % 2 == 0) depth = scene.focus;
        else depth = clamp_depth(((x / 96) % 2) ? scene.focus + 300 : scene.focus - 300);
        red = range_end_color(x / 24, 0, scene.color);
        green = range_end_color(x / 24, 1, scene.color);
        blue = range_end_color(x / 24, 2, scene.color);
      end
      default: begin
        // receding background, an in-focus band, a foreground disk, a
        // patch of noise and a depth step between lines 6 and 7
        depth = 520 + x + 6 * y;
        if (x >= scene.band_start && x < scene.band_start + scene.band_width)
          depth = scene.focus + (x + y) % 7 - 3;
        if ((x - scene.disk_x) * (x - scene.disk_x) + (y - scene.disk_y) * (y - scene.disk_y)
            <= scene.disk_radius * scene.disk_radius)
          depth = scene.disk_depth;
        if (x >= scene.noise_start && x < scene.noise_start + 10)
          depth = $urandom_range(0, 1023);
        if (x >= scene.edge_start && x < scene.edge_start + 24)
          depth = (y < 7) ? scene.focus : 990;
        depth = clamp_depth(depth);
        red = 10'((x * 37 + y * 101) ^ scene.tint);
        green = (x % 64 < 20) ? 10'($urandom) : 10'(y * 64 + x * 3);
        blue = (depth < 300) ? 10'(900 + $urandom_range(0, 123)) : 10'(1023 - 4 * (x % 256));
      end
    endcase
    return {10'(depth), blue, green, red};
  endfunction

  // Memory self-test: register words of a run and the results that a run
  // on good SRAMs gives
  localparam int MBIST_BACKGROUND_CLOCKS = 2560;
  localparam int MBIST_RUN_EXTRA = 8;
  localparam int MBIST_READOUT = 96;

  typedef struct {
    int backgrounds;
    bit enable;
    int sram;
    int element;
    int background;
    int bit_index;
    int first;
    int last;
  } mbist_t;

  function automatic mbist_t mbist_run(int backgrounds);
    mbist_t run;
    run = '{backgrounds: backgrounds, default: 0};
    return run;
  endfunction

  function automatic mbist_t mbist_fault(int backgrounds, int sram, int element, int background, int bit_index, int first,
                                         int last);
    mbist_t run;
    run = '{backgrounds: backgrounds, enable: 1, sram: sram, element: element, background: background,
            bit_index: bit_index, first: first, last: last};
    return run;
  endfunction

  function automatic logic [31:0] mbist_control(mbist_t run, bit start);
    return {21'd0, 3'(run.backgrounds), 7'd0, start};
  endfunction

  function automatic logic [31:0] mbist_inject(mbist_t run);
    return {10'd0, 6'(run.bit_index), 1'b0, 3'(run.background), 1'b0, 3'(run.element), 4'(run.sram), 3'd0, run.enable};
  endfunction

  function automatic logic [31:0] mbist_range(mbist_t run);
    return {8'd0, 8'(run.last), 8'd0, 8'(run.first)};
  endfunction

  // a backgrounds field of 0 runs all seven
  function automatic int mbist_count(mbist_t run);
    return (run.backgrounds % 8 == 0) ? 7 : run.backgrounds % 8;
  endfunction

  function automatic bit mbist_injects(mbist_t run);
    return run.enable && run.sram <= 8 && run.bit_index <= 47 && run.element >= 1 && run.element <= 5 &&
           run.background < mbist_count(run) && run.first <= run.last;
  endfunction

  // bit i of background b is 0 for b = 0, else bit b - 1 of i
  function automatic logic [47:0] background_word(int background);
    logic [47:0] word;
    for (int i = 0; i < 48; i++) word[i] = (background == 0) ? 1'b0 : 1'((i >> (background - 1)) & 1);
    return word;
  endfunction

  function automatic bit element_down(int element);
    return element == 3 || element == 4;
  endfunction

  // r1 in elements 2 and 4, r0 in the others
  function automatic bit element_reads_complement(int element);
    return element == 2 || element == 4;
  endfunction

  function automatic int mbist_clocks(mbist_t run);
    return MBIST_BACKGROUND_CLOCKS * mbist_count(run) + MBIST_RUN_EXTRA + (mbist_injects(run) ? MBIST_READOUT : 0);
  endfunction

  function automatic logic [31:0] mbist_status(mbist_t run);
    return mbist_injects(run) ? (32'h2 | (32'h1 << (16 + run.sram))) : 32'hA;
  endfunction

  // A good SRAM fails only at the injected compares, first at the first
  // address that its element visits in the range
  function automatic logic [31:0] mbist_fail(mbist_t run);
    if (!mbist_injects(run)) return 32'h0;
    return {12'd0, 4'(run.sram), 1'b0, 3'(run.background), 1'b0, 3'(run.element),
            8'(element_down(run.element) ? run.last : run.first)};
  endfunction

  function automatic logic [47:0] mbist_syndrome(mbist_t run);
    return mbist_injects(run) ? 48'd1 << run.bit_index : 48'd0;
  endfunction

  function automatic logic [47:0] mbist_read_word(mbist_t run);
    if (!mbist_injects(run)) return 48'd0;
    return element_reads_complement(run.element) ? ~background_word(run.background) : background_word(run.background);
  endfunction

  // the specification's examples of backgrounds and run length
  function automatic int mbist_self_check();
    int errors;
    errors = 0;
    if (background_word(1) != 48'hAAAA_AAAA_AAAA) errors++;
    if (background_word(6) != 48'hFFFF_0000_0000) errors++;
    if (mbist_clocks(mbist_run(7)) != 17928) errors++;
    if (mbist_clocks(mbist_run(0)) != 17928) errors++;
    return errors;
  endfunction

  // Stored-bit cases: bits of one word of one SRAM's array inverted just
  // before an element of a background starts. Element 0 of a later
  // background writes the word before reading it, so a change there is
  // never seen.
  typedef struct {
    int sram;
    int background;
    int element;
    int address;
    logic [47:0] bits;
  } stored_bit_t;

  typedef struct {
    logic [31:0] status;
    logic [31:0] failure;
    logic [47:0] syndrome;
    logic [47:0] read_word;
    int clocks;
  } mbist_result_t;

  localparam int ELEMENT_START [6] = '{0, 256, 768, 1280, 1792, 2304};

  function automatic stored_bit_t stored_bits(int sram, int background, int element, int address, logic [47:0] bits);
    stored_bit_t change;
    change = '{sram: sram, background: background, element: element, address: address, bits: bits};
    return change;
  endfunction

  function automatic stored_bit_t stored_bit(int sram, int background, int element, int address, int bit_index);
    return stored_bits(sram, background, element, address, 48'd1 << bit_index);
  endfunction

  function automatic int element_operations(int element);
    return (element == 0 || element == 5) ? 1 : 2;
  endfunction

  // operation of a run, counted from its first, at which an element reaches an address
  function automatic int operation_at(int background, int element, int address);
    int position;
    position = element_down(element) ? 255 - address : address;
    return MBIST_BACKGROUND_CLOCKS * background + ELEMENT_START[element] + element_operations(element) * position;
  endfunction

  // the operation before which the bit is changed: the element's first
  function automatic int stored_bit_operation(stored_bit_t change);
    return MBIST_BACKGROUND_CLOCKS * change.background + ELEMENT_START[change.element];
  endfunction

  // operations between the change and the address's accesses before and after it
  function automatic int stored_bit_margin(stored_bit_t change);
    int previous_element;
    int previous_background;
    int gap_before;
    int gap_after;
    previous_element = (change.element == 0) ? 5 : change.element - 1;
    previous_background = (change.element == 0) ? change.background - 1 : change.background;
    gap_before = stored_bit_operation(change) - operation_at(previous_background, previous_element, change.address)
                 - element_operations(previous_element);
    gap_after = operation_at(change.background, change.element, change.address) - stored_bit_operation(change);
    return (gap_before < gap_after) ? gap_before : gap_after;
  endfunction

  // word that an element's read expects, D_b for r0 and its complement for r1
  function automatic logic [47:0] element_word(int element, int background);
    return element_reads_complement(element) ? ~background_word(background) : background_word(background);
  endfunction

  // The word before the change holds what the next read expects, or for
  // element 0 what element 4 of the background before wrote.
  function automatic logic [47:0] stored_word_before(stored_bit_t change);
    return (change.element == 0) ? background_word(change.background - 1) : element_word(change.element, change.background);
  endfunction

  function automatic bit stored_bit_seen(mbist_t run, stored_bit_t change);
    return change.element >= 1 && change.background < mbist_count(run);
  endfunction

  // the change lies in the first compare of the injection, in its SRAM
  function automatic bit stored_bit_injected(mbist_t run, stored_bit_t change);
    return mbist_injects(run) && stored_bit_seen(run, change) && run.sram == change.sram && run.element == change.element
           && run.background == change.background
           && change.address == (element_down(run.element) ? run.last : run.first);
  endfunction

  // bits of the changed word that its compare finds wrong
  function automatic logic [47:0] stored_bit_syndrome(mbist_t run, stored_bit_t change);
    return change.bits ^ (stored_bit_injected(run, change) ? 48'd1 << run.bit_index : 48'd0);
  endfunction

  // Where a change cancels the injection in the compare, the injection's
  // next compare decides: no case is built that way. Nor is a change at a
  // later compare of the injection's range in its SRAM.
  function automatic bit stored_bit_valid(mbist_t run, stored_bit_t change);
    bit in_range;
    in_range = mbist_injects(run) && stored_bit_seen(run, change) && run.sram == change.sram
               && run.element == change.element && run.background == change.background
               && change.address >= run.first && change.address <= run.last;
    return change.sram >= 0 && change.sram <= 8 && change.bits != '0 && change.address >= 0 && change.address <= 255
           && change.element >= 0 && change.element <= 5 && change.background >= (change.element == 0 ? 1 : 0)
           && change.background <= 6 && (!in_range || (stored_bit_injected(run, change) && stored_bit_syndrome(run, change) != '0));
  endfunction

  // Result of a run with an injection and a stored-bit change. The first
  // failure in time is reported, the lower SRAM when two fail in one
  // compare, and every SRAM that fails sets its flag.
  function automatic mbist_result_t stored_bit_result(mbist_t run, stored_bit_t change);
    mbist_result_t result;
    bit injected;
    bit seen;
    bit change_first;
    int injected_at;
    int changed_at;
    logic [8:0] flags;

    injected = mbist_injects(run);
    seen = stored_bit_seen(run, change);
    injected_at = injected ? operation_at(run.background, run.element, element_down(run.element) ? run.last : run.first) : 0;
    changed_at = seen ? operation_at(change.background, change.element, change.address) : 0;
    flags = '0;
    if (injected) flags[run.sram] = 1'b1;
    if (seen) flags[change.sram] = 1'b1;
    result.clocks = MBIST_BACKGROUND_CLOCKS * mbist_count(run) + MBIST_RUN_EXTRA + ((flags != '0) ? MBIST_READOUT : 0);
    if (flags == '0) begin
      result = '{status: 32'hA, failure: 32'h0, syndrome: 48'h0, read_word: 48'h0, clocks: result.clocks};
      return result;
    end

    result.status = 32'h2 | {7'd0, flags, 16'd0};
    change_first = seen && (!injected || changed_at < injected_at || (changed_at == injected_at && change.sram <= run.sram));
    if (change_first) begin
      result.failure = {12'd0, 4'(change.sram), 1'b0, 3'(change.background), 1'b0, 3'(change.element), 8'(change.address)};
      result.syndrome = stored_bit_syndrome(run, change);
      result.read_word = element_word(change.element, change.background) ^ change.bits;
    end else begin
      result.failure = mbist_fail(run);
      result.syndrome = mbist_syndrome(run);
      result.read_word = mbist_read_word(run);
    end
    return result;
  endfunction

  // Stripes are built by static functions, so that the simulator compiles
  // them once rather than into every caller.
  class dof_scene;

    // a stripe of whole lines; its first beat carries user
    static function automatic void build_stripe(ref beat_t beats [$], input scene_t scene, input int lines,
                                                input logic [1:0] user);
      beat_t beat;
      beats.delete();
      for (int y = 0; y < lines; y++)
        for (int x = 0; x < LINE_PIXELS; x++) begin
          beat.data = pixel(scene, x, y);
          beat.last = (x == LINE_PIXELS - 1);
          beat.user = (x == 0 && y == 0) ? user : 2'b00;
          beat.gap = 0;
          beats.push_back(beat);
        end
    endfunction

    // rounding edges placed so far, by channel and kind
    static int rounding_edges [3][2];

    // Rounding edges, in the one output line of a nine-line stripe. The
    // center color of a blurred pixel is chosen so that the mean lies just
    // below a rounding half (kind 0) or on one (kind 1), so a channel sum
    // that is one too large (kind 0) or one too small (kind 1) moves the
    // output. A window that takes an edge is not shared with another.
    static function automatic void add_rounding_edges(ref beat_t beats [$], input settings_t settings);
      window_t window;
      beat_t beat;
      longint sums [3];
      longint weight;
      longint own;
      longint sum;
      bit passed;
      bit found;
      int center;
      int kind;
      int start;
      int value;
      int x;
      logic [9:0] mean;
      logic [9:0] moved;
      x = FIRST_OUTPUT_COLUMN;
      while (x <= LAST_OUTPUT_COLUMN) begin
        for (int dy = -REACH; dy <= REACH; dy++)
          for (int dx = -REACH; dx <= REACH; dx++)
            window[dy + REACH][dx + REACH] = ingest(beats[(REACH + dy) * LINE_PIXELS + x + dx].data, settings);
        window_sums(window, sums[0], sums[1], sums[2], weight, passed);
        center = REACH * LINE_PIXELS + x;
        own = 4 * AREA[window[REACH][REACH].radius];
        found = 0;
        for (int channel = 0; channel < 3 && !passed; channel++) begin
          kind = (rounding_edges[channel][0] > rounding_edges[channel][1]) ? 1 : 0;
          sums[channel] -= own * beats[center].data[10 * channel +: 10];
          start = $urandom_range(0, 1023);
          for (int step = 0; step < 1024; step++) begin
            value = (start + step) % 1024;
            sum = sums[channel] + own * value;
            mean = legal_channel(rounded_mean(sum, weight));
            moved = legal_channel(rounded_mean(kind ? sum - 1 : sum + 1, weight));
            if (mean != moved) begin
              beat = beats[center];
              beat.data = (beat.data & ~(40'h3FF << (10 * channel))) | (40'(value) << (10 * channel));
              beats[center] = beat;
              rounding_edges[channel][kind]++;
              found = 1;
              break;
            end
          end
        end
        x += found ? 2 * REACH + 1 : 1;
      end
    endfunction

    // idle clocks before each beat, more often around line ends
    static function automatic void add_gaps(ref beat_t beats [$], input int mode);
      bit after_last;
      int roll;
      int gap;
      after_last = 0;
      foreach (beats[i]) begin
        roll = $urandom_range(0, 99);
        gap = 0;
        if (mode == LIGHT_GAPS) begin
          if (roll < 5) gap = $urandom_range(1, 3);
        end else if (mode == RANDOM_GAPS) begin
          if (beats[i].user != 0) gap = $urandom_range(0, 30);
          else if ((beats[i].last || after_last) && roll < 40) gap = $urandom_range(1, 8);
          else if (roll < 12) gap = $urandom_range(1, 4);
          else if (roll == 99) gap = $urandom_range(20, 60);
        end
        beats[i].gap = gap;
        after_last = beats[i].last;
      end
    endfunction

  endclass

endpackage

// A stored bit for the line SRAM model to change, and the value it found there
package dof_stored_bit;
  int sram = -1;
  int address = 0;
  int bit_index = 0;
  int changes = 0;
  logic old_value = 1'b0;
endpackage
