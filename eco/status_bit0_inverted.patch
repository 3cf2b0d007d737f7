--- a/rtl/dof_apb.sv
+++ b/rtl/dof_apb.sv
@@ -223,7 +223,7 @@
       read_value[24] = bypass;
     end
     if (status_hit) begin
-      read_value[0] = status_copy[23];
+      read_value[0] = ~status_copy[23];
       read_value[1] = status_copy[22];
       read_value[2] = busy;
     end
