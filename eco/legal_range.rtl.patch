--- a/rtl/dof_output.sv
+++ b/rtl/dof_output.sv
@@ -1,7 +1,8 @@
-// Output: control and center-color delay from E5 to E16, output mux and register at E17, pass counter.
-// A blurred beat leaves with (q + 1) >> 1 of each quotient, and a passed beat with its own center
-// color, which is delayed alongside. The pass counter counts passed output beats, and the first
-// output of a frame copies the count of the frame before into pass_count and restarts it.
+// Output: control and center-color delay from E5 to E16, output mux, legal range and register at
+// E17, pass counter. A blurred beat leaves with (q + 1) >> 1 of each quotient, and a passed beat
+// with its own center color, which is delayed alongside. Each channel of a valid beat is then held
+// to 4..1019. The pass counter counts passed output beats, and the first output of a frame copies
+// the count of the frame before into pass_count and restarts it.
 module dof_output (
   input  logic        clk,
   input  logic        rst_n,
@@ -74,6 +75,21 @@
   assign blurred_color[19:10] = quotient_g[10:1] + 10'(quotient_g[0]);
   assign blurred_color[29:20] = quotient_b[10:1] + 10'(quotient_b[0]);
 
+  // legal video range
+  // Codes 0 to 3 and 1020 to 1023 mark timing references on the chip's serial video output, so a
+  // channel under 4 leaves as 4 and one over 1019 as 1019.
+  function automatic logic [29:0] legal_range(input logic [29:0] color);
+    for (int channel = 0; channel < 3; channel++) begin
+      if (color[10*channel+2 +: 8] == 8'h00) begin
+        legal_range[10*channel +: 10] = 10'd4;
+      end else if (color[10*channel+2 +: 8] == 8'hff) begin
+        legal_range[10*channel +: 10] = 10'd1019;
+      end else begin
+        legal_range[10*channel +: 10] = color[10*channel +: 10];
+      end
+    end
+  endfunction
+
   // E17 output register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -88,9 +104,9 @@
       if (!valid_e[16]) begin
         m_axis_tdata <= '0;
       end else if (blur_e[16]) begin
-        m_axis_tdata <= blurred_color;
+        m_axis_tdata <= legal_range(blurred_color);
       end else begin
-        m_axis_tdata <= color_e[16];
+        m_axis_tdata <= legal_range(color_e[16]);
       end
     end
   end
