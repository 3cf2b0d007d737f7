--- a/model/dof_model.sv
+++ b/model/dof_model.sv
@@ -10,6 +10,10 @@
   localparam int TAP_COUNT = 36;
   localparam int TAPS_PER_TILE = 6;
 
+  // legal video range of the output channels
+  localparam int LEGAL_LOW = 4;
+  localparam int LEGAL_HIGH = 1019;
+
   // inverse blur area, indexed by re
   localparam int AREA [64] = '{
     1304, 1304, 1304, 1304, 1304, 1304, 1304, 1304,
@@ -42,6 +46,8 @@
   typedef struct packed {
     logic        emit;
     logic        passed;
+    logic        bypass;
+    logic [29:0] mean;
     logic [29:0] data;
     logic        last;
     logic [1:0]  user;
@@ -115,11 +121,21 @@
     return 10'((2 * sum + weight) / (2 * weight));
   endfunction
 
-  // one output pixel from its window; passed follows the prepass test
-  function automatic void filter(input window_t window, output logic [29:0] color, output bit passed);
+  function automatic logic [9:0] legal_channel(logic [9:0] value);
+    if (value < LEGAL_LOW) return 10'(LEGAL_LOW);
+    if (value > LEGAL_HIGH) return 10'(LEGAL_HIGH);
+    return value;
+  endfunction
+
+  function automatic logic [29:0] legal_color(logic [29:0] color);
+    return {legal_channel(color[29:20]), legal_channel(color[19:10]), legal_channel(color[9:0])};
+  endfunction
+
+  // channel sums and weight sum of one window; passed follows the prepass test
+  function automatic void window_sums(input window_t window, output longint red, output longint green,
+                                      output longint blue, output longint weight, output bit passed);
     pixel_t center;
     pixel_t tap;
-    longint red, green, blue, weight;
     int code, w;
     center = window[REACH][REACH];
     red = 4 * AREA[center.radius] * center.red;
@@ -139,6 +155,12 @@
           blue += longint'(w) * tap.blue;
           weight += w;
         end
+  endfunction
+
+  // one output pixel from its window, before the legal range
+  function automatic void filter(input window_t window, output logic [29:0] color, output bit passed);
+    longint red, green, blue, weight;
+    window_sums(window, red, green, blue, weight, passed);
     color = {rounded_mean(blue, weight), rounded_mean(green, weight), rounded_mean(red, weight)};
   endfunction
 
@@ -372,7 +394,9 @@
         filter(window, color, passed);
         result.emit = 1;
         result.passed = passed;
-        result.data = color;
+        result.bypass = active.bypass;
+        result.mean = color;
+        result.data = legal_color(color);
         result.last = (column == LAST_OUTPUT_COLUMN);
         result.user[1] = (line == FIRST_OUTPUT_LINE && column == FIRST_OUTPUT_COLUMN);
         result.user[0] = result.user[1] && stripe_from_frame;
--- a/tb/dof_stimulus.sv
+++ b/tb/dof_stimulus.sv
@@ -12,6 +12,7 @@
   localparam int BLOCKS = 3;
   localparam int FLAT = 4;
   localparam int SOLID = 5;
+  localparam int RANGE_ENDS = 6;
 
   typedef struct {
     logic [39:0] data;
@@ -83,6 +84,20 @@
     endcase
   endfunction
 
+  // Colors about the ends of the legal range, each level with noise of +-1.
+  // Blurred means of the low levels are 1, 3, 4 and 5, and of the high
+  // levels 1022, 1020, 1019 and 1018.
+  localparam int RANGE_LOW [4] = '{1, 3, 4, 5};
+  localparam int RANGE_HIGH [4] = '{1022, 1020, 1019, 1018};
+
+  function automatic logic [9:0] range_end_color(int band, int channel, int offset);
+    int step;
+    int level;
+    step = ((band >> 2) + channel + offset) & 3;
+    level = (((band >> 1) + channel) & 1) ? RANGE_HIGH[step] : RANGE_LOW[step];
+    return 10'(level + int'($urandom_range(0, 2)) - 1);
+  endfunction
+
   function automatic logic [39:0] pixel(scene_t scene, int x, int y);
     int depth;
     logic [9:0] red, green, blue;
@@ -117,6 +132,18 @@
         green = 10'(scene.color);
         blue = 10'(scene.color);
       end
+      RANGE_ENDS: begin
+        // Bands of 24 columns: even bands in focus, whose middle 16 columns
+        // pass, and odd bands 300 in front of them or behind, at r = 63
+        // with aperture 255. A tap of another band never reaches an odd
+        // band's pixel, so its blurred mean stays at the band's level. The
+        // scene's color shifts the levels from band to band.
+        if ((x / 24) % 2 == 0) depth = scene.focus;
+        else depth = clamp_depth(((x / 96) % 2) ? scene.focus + 300 : scene.focus - 300);
+        red = range_end_color(x / 24, 0, scene.color);
+        green = range_end_color(x / 24, 1, scene.color);
+        blue = range_end_color(x / 24, 2, scene.color);
+      end
       default: begin
         // receding background, an in-focus band, a foreground disk, a
         // patch of noise and a depth step between lines 6 and 7
@@ -158,6 +185,62 @@
         end
     endfunction
 
+    // rounding edges placed so far, by channel and kind
+    static int rounding_edges [3][2];
+
+    // Rounding edges, in the one output line of a nine-line stripe. The
+    // center color of a blurred pixel is chosen so that the mean lies just
+    // below a rounding half (kind 0) or on one (kind 1), so a channel sum
+    // that is one too large (kind 0) or one too small (kind 1) moves the
+    // output. A window that takes an edge is not shared with another.
+    static function automatic void add_rounding_edges(ref beat_t beats [$], input settings_t settings);
+      window_t window;
+      beat_t beat;
+      longint sums [3];
+      longint weight;
+      longint own;
+      longint sum;
+      bit passed;
+      bit found;
+      int center;
+      int kind;
+      int start;
+      int value;
+      int x;
+      logic [9:0] mean;
+      logic [9:0] moved;
+      x = FIRST_OUTPUT_COLUMN;
+      while (x <= LAST_OUTPUT_COLUMN) begin
+        for (int dy = -REACH; dy <= REACH; dy++)
+          for (int dx = -REACH; dx <= REACH; dx++)
+            window[dy + REACH][dx + REACH] = ingest(beats[(REACH + dy) * LINE_PIXELS + x + dx].data, settings);
+        window_sums(window, sums[0], sums[1], sums[2], weight, passed);
+        center = REACH * LINE_PIXELS + x;
+        own = 4 * AREA[window[REACH][REACH].radius];
+        found = 0;
+        for (int channel = 0; channel < 3 && !passed; channel++) begin
+          kind = (rounding_edges[channel][0] > rounding_edges[channel][1]) ? 1 : 0;
+          sums[channel] -= own * beats[center].data[10 * channel +: 10];
+          start = $urandom_range(0, 1023);
+          for (int step = 0; step < 1024; step++) begin
+            value = (start + step) % 1024;
+            sum = sums[channel] + own * value;
+            mean = legal_channel(rounded_mean(sum, weight));
+            moved = legal_channel(rounded_mean(kind ? sum - 1 : sum + 1, weight));
+            if (mean != moved) begin
+              beat = beats[center];
+              beat.data = (beat.data & ~(40'h3FF << (10 * channel))) | (40'(value) << (10 * channel));
+              beats[center] = beat;
+              rounding_edges[channel][kind]++;
+              found = 1;
+              break;
+            end
+          end
+        end
+        x += found ? 2 * REACH + 1 : 1;
+      end
+    endfunction
+
     // idle clocks before each beat, more often around line ends
     static function automatic void add_gaps(ref beat_t beats [$], input int mode);
       bit after_last;
--- a/tb/sylhet_dof_tb.sv
+++ b/tb/sylhet_dof_tb.sv
@@ -117,6 +117,24 @@
   longint measured_valid = 0;
   longint measured_taken = 0;
 
+  // Output beats whose rounded mean lay outside the legal range, by kind of
+  // beat, channel (R, G, B) and end (low, high)
+  localparam int BLURRED = 0;
+  localparam int PASSED = 1;
+  localparam int BYPASSED = 2;
+  int limited [3][3][2];
+
+  function automatic void count_limited(result_t beat);
+    int kind;
+    logic [9:0] mean;
+    kind = beat.bypass ? BYPASSED : beat.passed ? PASSED : BLURRED;
+    for (int channel = 0; channel < 3; channel++) begin
+      mean = beat.mean[10 * channel +: 10];
+      if (mean < LEGAL_LOW) limited[kind][channel][0]++;
+      if (mean > LEGAL_HIGH) limited[kind][channel][1]++;
+    end
+  endfunction
+
   always @(posedge clk) cycle <= cycle + 1;
 
   always @(negedge clk) begin
@@ -168,6 +186,7 @@
           if (latency > max_latency) max_latency = latency;
           outputs_seen++;
           if (head.beat.passed) passes_seen++;
+          count_limited(head.beat);
           if (latency != LATENCY)
             fail($sformatf("output (%0d, %0d) of stripe %0d left %0d clocks after its input beat", head.beat.x, head.beat.y,
                            head.stripe, latency));
@@ -909,7 +928,54 @@
     wait_drained();
   endtask
 
+  // Rounding edges: stripes of random pixels whose blurred means lie at a
+  // rounding half or just below it
+  task automatic send_rounding_edges(settings_t settings, int stripes);
+    beat_t beats [$];
+    string kinds [2] = '{"below a half", "on a half"};
+    string channels [3] = '{"red", "green", "blue"};
+    write_settings(settings);
+    for (int stripe = 0; stripe < stripes; stripe++) begin
+      dof_scene::build_stripe(beats, make_scene(RANDOM), 9, stripe == 0 ? 2'b11 : 2'b10);
+      dof_scene::add_rounding_edges(beats, settings);
+      send(beats, NO_GAPS);
+    end
+    wait_drained();
+    $display("%s: rounding edges below a half R %0d G %0d B %0d, on a half R %0d G %0d B %0d", test,
+             dof_scene::rounding_edges[0][0], dof_scene::rounding_edges[1][0], dof_scene::rounding_edges[2][0],
+             dof_scene::rounding_edges[0][1], dof_scene::rounding_edges[1][1], dof_scene::rounding_edges[2][1]);
+    foreach (dof_scene::rounding_edges[channel, kind])
+      if (dof_scene::rounding_edges[channel][kind] == 0)
+        fail($sformatf("no rounding edge %s in %s", kinds[kind], channels[channel]));
+  endtask
+
+  // every bin of the legal range must have been hit
+  task automatic check_limited();
+    string kinds [3] = '{"blurred", "passed", "bypass"};
+    string channels [3] = '{"red", "green", "blue"};
+    string ends [2] = '{"low", "high"};
+    for (int kind = 0; kind < 3; kind++)
+      $display("%s: %s beats limited, low R %0d G %0d B %0d, high R %0d G %0d B %0d", test, kinds[kind],
+               limited[kind][0][0], limited[kind][1][0], limited[kind][2][0],
+               limited[kind][0][1], limited[kind][1][1], limited[kind][2][1]);
+    for (int kind = 0; kind < 3; kind++)
+      for (int channel = 0; channel < 3; channel++)
+        for (int side = 0; side < 2; side++)
+          if (limited[kind][channel][side] == 0)
+            fail($sformatf("no %s beat with %s limited %s", kinds[kind], channels[channel], ends[side]));
+  endtask
+
   task automatic run_extremes();
+    // colors about both ends of the legal range: blurred and passed beats,
+    // then the same scene under bypass
+    write_settings(make_settings(400, 255));
+    send_stripe(make_scene(RANGE_ENDS, 400, 0, 0), 9, 2'b11, NO_GAPS);
+    send_stripe(make_scene(RANGE_ENDS, 400, 0, 2), 9, 2'b10, LIGHT_GAPS);
+    wait_drained();
+    write_settings(make_settings(400, 255, 1));
+    send_stripe(make_scene(RANGE_ENDS, 400, 0, 1), 9, 2'b11, NO_GAPS);
+    wait_drained();
+
     // r = 63 everywhere at one depth
     write_settings(make_settings(0, 255));
     send_stripe(make_scene(FLAT, 0, 1023), 10, 2'b11, NO_GAPS);
@@ -946,6 +1012,11 @@
     write_settings(make_settings(1023, 20));
     send_stripe(make_scene(RAMP), 9, 2'b11, NO_GAPS);
     wait_drained();
+
+    // means on a rounding half and just below one
+    send_rounding_edges(make_settings(512, 255), 3);
+
+    check_limited();
   endtask
 
   // Transfers driven straight from the test, back to back with no idle
--- /dev/null
+++ b/tests/cases/bench_extremes_range_ends_no_bypass.sed
@@ -0,0 +1,9 @@
+# file: tb/sylhet_dof_tb.sv
+# run: +test=extremes +seed=7
+# The bypass frame of colors about the ends of the legal range is left out,
+# so no bypass beat is limited and the six bypass bins stay empty.
+# expect: extremes: bypass beats limited, low R 0 G 0 B 0, high R 0 G 0 B 0
+# expect: ERROR at .* \(extremes\): no bypass beat with red limited low
+# expect: ERROR at .* \(extremes\): no bypass beat with blue limited high
+# expect: BENCH FAIL: 6 errors in extremes
+/write_settings(make_settings(400, 255, 1));/,/wait_drained();/d
--- /dev/null
+++ b/tests/cases/bench_extremes_rounding_edges_none.sed
@@ -0,0 +1,9 @@
+# file: tb/dof_stimulus.sv
+# run: +test=extremes +seed=7
+# The rounding edges look for a mean that moves with the sum unchanged, so
+# none is placed.
+# expect: extremes: rounding edges below a half R 0 G 0 B 0, on a half R 0 G 0 B 0
+# expect: ERROR at .* \(extremes\): no rounding edge below a half in red
+# expect: ERROR at .* \(extremes\): no rounding edge on a half in blue
+# expect: BENCH FAIL: 6 errors in extremes
+s/moved = legal_channel(rounded_mean(kind ? sum - 1 : sum + 1, weight));/moved = mean;/
