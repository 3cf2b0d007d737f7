--- a/rtl/dof_output.sv
+++ b/rtl/dof_output.sv
@@ -90,6 +90,16 @@
     end
   endfunction
 
+  // Trial: blue is held to 64..959 after the legal range.
+  function automatic logic [29:0] blue_range(input logic [29:0] color);
+    blue_range = color;
+    if (color[29:26] == 4'h0) begin
+      blue_range[29:20] = 10'd64;
+    end else if (color[29:26] == 4'hf) begin
+      blue_range[29:20] = 10'd959;
+    end
+  endfunction
+
   // E17 output register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -104,9 +114,9 @@
       if (!valid_e[16]) begin
         m_axis_tdata <= '0;
       end else if (blur_e[16]) begin
-        m_axis_tdata <= legal_range(blurred_color);
+        m_axis_tdata <= blue_range(legal_range(blurred_color));
       end else begin
-        m_axis_tdata <= legal_range(color_e[16]);
+        m_axis_tdata <= blue_range(legal_range(color_e[16]));
       end
     end
   end
