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
